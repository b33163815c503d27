set corner $::env(XTC_CORNER)
set arrivals $::env(XTC_ARRIVALS)
set sdc [expr {[info exists ::env(XTC_SDC)] ? $::env(XTC_SDC) : "constraints/xtc_top/shift.sdc"}]
set top_netlist $::env(XTC_TOP_NETLIST)
set part_netlist $::env(XTC_PART_NETLIST)
set top_spef $::env(XTC_TOP_SPEF)
set part_spef $::env(XTC_PART_SPEF)

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

foreach file [list $top_netlist $part_netlist $top_spef $part_spef $sdc] {
  if {$file ne "" && ![file readable $file]} { stop "$file can't be read" }
}

# views of the corner, the cells from the flow platform's Liberty as in sign-off
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
switch $corner {
  slow { set cells slow_1p08V_125C; set srams slow_1p08V_125C }
  fast { set cells fast_1p32V_m40C; set srams fast_1p32V_m55C }
  default { stop "no corner $corner" }
}
read_liberty $platform/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$srams.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$srams.lib

# flat hierarchy, the partition's netlist and parasitics under each instance
read_verilog $top_netlist
read_verilog $part_netlist
link_design xtc_top
for {set partition 0} {$partition < 4} {incr partition} {
  set instance [get_cells -quiet u_part_$partition]
  if {$instance eq "" || ![get_property $instance is_hierarchical]} {
    stop "u_part_$partition is not an instance of the partition's netlist"
  }
}

proc spef_design {file} {
  set channel [open $file]
  set design ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} break
  }
  close $channel
  return $design
}
if {$top_spef ne ""} {
  if {[spef_design $top_spef] ne "xtc_top"} { stop "$top_spef is not the SPEF of xtc_top" }
  read_spef $top_spef
}
if {$part_spef ne ""} {
  if {[spef_design $part_spef] ne "xtc_part"} { stop "$part_spef is not the SPEF of xtc_part" }
  for {set partition 0} {$partition < 4} {incr partition} {
    read_spef -path u_part_$partition $part_spef
  }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# arrival of the active edge at every scan flop, midway between early and late
set flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*" *]
if {![llength $flops]} { stop "no scan flop in the netlist" }
file mkdir [file dirname $arrivals]
set channel [open $arrivals w]
puts $channel "# corner $corner, $sdc"
puts $channel "# period [get_property [get_clocks scan_clk0] period]"
foreach flop $flops {
  set pin [get_pins [get_full_name $flop]/CLK]
  set clock_names [lmap clock [get_property $pin clocks] {get_name $clock}]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path ne "NULL"} { lappend times [sta::time_sta_ui [$path arrival]] }
  }
  if {[llength $clock_names] != 1 || [llength $times] != 2} {
    puts $channel "[get_full_name $pin]\t[join $clock_names ,]\tnone"
    continue
  }
  puts $channel [format "%s\t%s\t%.4f" [get_full_name $pin] $clock_names [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}
close $channel
puts "[llength $flops] scan flops written to $arrivals"
