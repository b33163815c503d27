# repair strings dozens of rebuffer cells on a side path and then fails on it, so
# every rebuffer that sits between two others is taken out and repair runs again
# without inserting buffers
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set neighbours 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] ne $inst && [string match rebuffer* [[$other getInst] getName]]} {
        incr neighbours
      }
    }
  }
  if {$neighbours >= 2} {
    lappend chained [$inst getName]
  }
}

# remove_buffers with no names would strip every buffer
if {[llength $chained]} {
  utl::info FLW 941 "removing [llength $chained] chained rebuffers"
  remove_buffers {*}$chained
}

estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,clone,split" -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_wns
report_tns

global_connect
