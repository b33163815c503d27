# A partition's outputs come straight from its port registers, which drove up to 263 fF of the top's
# wire with 1.65 ns of slew and 4.0 ns from the clock pin in run T11, and the resizer cannot rebuffer
# a net that a block drives (RSZ-0075). Each output that leaves for the top gets a buffer at its pin.
# Links between two partitions cross a plain channel and stay direct.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "xtc_part"} continue
  foreach iterm [$partition getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      utl::error FLW 955 "[$net getName] runs from a partition straight to a port"
    }
    set loads {}
    foreach load [$net getITerms] {
      if {$load eq $iterm || [[[$load getInst] getMaster] getName] eq "xtc_part"} continue
      set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 957 "no timing pin for [[$load getInst] getName]/[[$load getMTerm] getName]"
      }
      lappend loads $pin
    }
    if {[llength $loads] == 0} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name partition_output_ -net_name partition_output_
    incr buffered
  }
}
utl::info FLW 956 "$buffered partition outputs buffered at their pins"

# setup repair on the placed cells; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)

# cells added by repair come without supply connections
global_connect
