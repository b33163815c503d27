set mode $::env(XTC_MODE)
set corner $::env(XTC_CORNER)
set out_dir $::env(XTC_OUT)
set clocks [expr {[info exists ::env(XTC_CLOCKS)] ? $::env(XTC_CLOCKS) : "propagated"}]
set unannotated_limit [expr {[info exists ::env(XTC_UNANNOTATED_LIMIT)] ? $::env(XTC_UNANNOTATED_LIMIT) : 10}]
file mkdir $out_dir
set run $out_dir/${mode}_$corner
set failures {}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc add_failures {prefix problems} {
  foreach problem [lrange $problems 0 4] { lappend ::failures "$prefix: $problem" }
  if {[llength $problems] > 5} { lappend ::failures "$prefix: [expr {[llength $problems] - 5}] more warnings" }
}

# count warnings and errors that a command writes to the log
proc logged {name body} {
  set log $::run.$name.log
  log_begin $log
  set status [catch {uplevel 1 $body} message]
  log_end
  set problems {}
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[regexp {^(Warning|Error)} $line]} { lappend problems $line }
  }
  close $file
  if {$status} { lappend problems "Error: $message" }
  return $problems
}

# inputs
set top_netlist $::env(XTC_TOP_NETLIST)
set part_netlist $::env(XTC_PART_NETLIST)
set top_spef $::env(XTC_TOP_SPEF)
set part_spef $::env(XTC_PART_SPEF)
set sdc $::env(XTC_SDC)
foreach file [list $top_netlist $part_netlist $top_spef $part_spef $sdc] {
  if {$file ne "" && ![file readable $file]} { stop "$file can't be read" }
}
if {$clocks ni {propagated ideal}} { stop "XTC_CLOCKS is $clocks, not propagated or ideal" }

# views of the corner
# The cells are read from the flow platform's Liberty (revision 0.1.3), which the flow and both
# levels' sign-off runs use. The kit's own copy in libs.ref (0.1.4) reads about 4% slower on the
# partition's lane paths, so the two would not add up to the levels' figures.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
switch $corner {
  slow { set cells slow_1p08V_125C; set srams slow_1p08V_125C }
  fast { set cells fast_1p32V_m40C; set srams fast_1p32V_m55C }
  default { stop "no corner $corner" }
}
set libraries [list $platform/sg13g2_stdcell_$cells.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$srams.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$srams.lib]
foreach library $libraries {
  if {![file readable $library]} { stop "$library can't be read" }
  read_liberty $library
}

# netlists, the partition's read once and linked under all four instances
set problems [logged link {
  read_verilog $top_netlist
  read_verilog $part_netlist
  link_design xtc_top
}]
add_failures link $problems
for {set partition 0} {$partition < 4} {incr partition} {
  set instance [get_cells -quiet u_part_$partition]
  if {$instance eq "" || ![get_property $instance is_hierarchical]} {
    lappend failures "link: u_part_$partition is not an instance of the partition's netlist"
  }
}
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set unlinked 0
foreach leaf $leaves {
  if {[get_property $leaf liberty_cell] eq "NULL"} {
    if {[incr unlinked] <= 10} { lappend failures "link: [get_full_name $leaf] ([get_property $leaf ref_name]) has no Liberty cell" }
  }
}
if {$unlinked > 10} { lappend failures "link: [expr {$unlinked - 10}] more instances have no Liberty cell" }
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  exit 1
}

# parasitics, the partition's under each instance
# Read each SPEF only once, since a second read_spef before the next timing update adds its
# capacitance to the first one's.
proc spef_design {file} {
  set channel [open $file]
  set design ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} break
    if {[string match "\*D_NET*" $line]} break
  }
  close $channel
  return $design
}

if {$top_spef ne ""} {
  if {[set design [spef_design $top_spef]] ne "xtc_top"} { lappend failures "spef: $top_spef is for $design, not xtc_top" }
  add_failures "spef top" [logged spef_top { read_spef $top_spef }]
}
if {$part_spef ne ""} {
  if {[set design [spef_design $part_spef]] ne "xtc_part"} { lappend failures "spef: $part_spef is for $design, not xtc_part" }
  for {set partition 0} {$partition < 4} {incr partition} {
    add_failures "spef u_part_$partition" [logged spef_part_$partition { read_spef -path u_part_$partition $part_spef }]
  }
}

# the mode's constraints as handed off
source scripts/sdc_exceptions.tcl
add_failures sdc [logged sdc { read_sdc_exceptions $sdc }]

# The top's bist constraints hold only the capture SRAMs' BIST enables. The partitions' own
# bist constraints hold their SRAMs' the same way, which the top's file cannot name.
if {$mode eq "bist"} {
  set part_srams [get_cells -quiet -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
  if {[llength $part_srams] != 8} {
    lappend failures "sdc: [llength $part_srams] partition SRAMs found for the bist case analysis, not 8"
  } else {
    set_case_analysis 1 [get_pins -of_objects $part_srams -filter "name == A_BIST_EN"]
  }
}
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $run.annotation.rpt w]
puts $channel $annotation
close $channel

# a driver with nothing on its net, such as a tree's dummy load, needs no parasitics
set unannotated 0
set floating 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin ne "" && ($net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] == 1)} {
    incr floating
  } else {
    incr unannotated
  }
}
if {$top_spef ne "" && $part_spef ne "" && $unannotated > $unannotated_limit} {
  lappend failures "spef: $unannotated drivers are not or only partly annotated, more than $unannotated_limit"
}

# slack
set digits 3
proc ns {seconds} { format %.3f [sta::time_sta_ui $seconds] }
set setup_wns [ns [sta::worst_slack_cmd max]]
set setup_tns [ns [sta::total_negative_slack_cmd max]]
set setup_count [sta::endpoint_violation_count max]
set hold_wns [ns [sta::worst_slack_cmd min]]
set hold_tns [ns [sta::total_negative_slack_cmd min]]
set hold_count [sta::endpoint_violation_count min]
if {$setup_wns < 0} { lappend failures "setup: WNS $setup_wns ns, TNS $setup_tns ns over $setup_count endpoints" }
if {$hold_wns < 0} { lappend failures "hold: WNS $hold_wns ns, TNS $hold_tns ns over $hold_count endpoints" }

set report $run.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits $digits > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits $digits >> $report

# paths across the partitions' edges
# test_mode and scan_en are left out. Both are constant in every mode, and a search through
# test_mode, the clock muxes' select, did not end at the fast corner.
set ring_in {rin_valid rin_data[*] rin_head[*]}
set ring_out {rout_valid rout_data[*] rout_head[*]}
proc pins {partitions names} {
  set found {}
  foreach partition $partitions {
    foreach name $names { lappend found u_part_$partition/$name }
  }
  return $found
}
set crossings [list \
  "entry to partition 0" [pins 0 $ring_in] \
  "partition 0 ready to entry" [pins 0 rin_ready] \
  "partition 0 to 1" [pins 0 $ring_out] \
  "partition 1 ready to 0" [pins 1 rin_ready] \
  "partition 1 to corner stage" [pins 1 $ring_out] \
  "corner stage ready to partition 1" [pins 1 rout_ready] \
  "corner stage to partition 2" [pins 2 $ring_in] \
  "partition 2 ready to corner stage" [pins 2 rin_ready] \
  "partition 2 to 3" [pins 2 $ring_out] \
  "partition 3 ready to 2" [pins 3 rin_ready] \
  "partition 3 to exit" [pins 3 $ring_out] \
  "exit ready to partition 3" [pins 3 rout_ready] \
  "control requests" [pins {0 1 2 3} {ctl_req_valid ctl_req_data[*] ctl_rsp_ready}] \
  "control responses" [pins {0 1 2 3} {ctl_req_ready ctl_rsp_valid ctl_rsp_data[*]}] \
  "reset" [pins {0 1 2 3} rst_n] \
  "scan chains" [pins {0 1 2 3} {scan_in[*] scan_out[*]}]]

# Report each path end as soon as it is found, because the next search frees it.
proc worst {through side} {
  set ends [find_timing_paths -through $through -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return [list none ""] }
  set end [lindex $ends 0]
  sta::redirect_file_append_begin $::report
  sta::report_path_end $end
  sta::redirect_file_end
  set path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
  return [list [format %.3f [get_property $end slack]] $path]
}

sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits $digits
set crossing_lines {}
foreach {name names} $crossings {
  set through [get_pins -quiet $names]
  if {![llength $through]} {
    lappend failures "crossing $name: no pin matches $names"
    continue
  }
  set channel [open $report a]
  puts $channel "\ncrossing: $name\n"
  close $channel
  lassign [worst $through max] setup_slack setup_path
  lassign [worst $through min] hold_slack
  lappend crossing_lines [format "%-34s %8s %8s  %s" $name $setup_slack $hold_slack $setup_path]
}

# exceptions, last because false paths are taken out for their search
add_failures exceptions [unheld_exceptions]

# summary
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set summary [open $run.txt w]
foreach channel [list stdout $summary] {
  puts $channel "flat timing of xtc_top, mode $mode, corner $corner"
  puts $channel "netlists: $top_netlist, $part_netlist under u_part_0 to u_part_3"
  puts $channel "parasitics: [expr {$top_spef eq "" ? "none" : $top_spef}] and [expr {$part_spef eq "" ? "none" : $part_spef}]"
  puts $channel "liberty: [join [lmap library $libraries {file tail $library}] {, }]"
  puts $channel "constraints: $sdc, clocks $clocks, [llength $exceptions_read] exceptions"
  puts $channel "leaf instances: [llength $leaves], drivers not or only partly annotated: $unannotated (limit $unannotated_limit), and $floating without loads"
  puts $channel ""
  puts $channel [format "%-10s %9s %12s %11s" check "WNS (ns)" "TNS (ns)" endpoints]
  puts $channel [format "%-10s %9s %12s %11s" setup $setup_wns $setup_tns $setup_count]
  puts $channel [format "%-10s %9s %12s %11s" hold $hold_wns $hold_tns $hold_count]
  puts $channel ""
  puts $channel [format "%-34s %8s %8s  %s" crossing setup hold "worst setup path"]
  foreach line $crossing_lines { puts $channel $line }
  puts $channel ""
  foreach failure $failures { puts $channel "FAIL $failure" }
  puts $channel "flat timing $mode $corner: $verdict"
}
close $summary
exit [expr {$verdict eq "PASS" ? 0 : 1}]
