source constraints/xtc_top/clocks_core.sdc
set scan_step 0.0
source constraints/xtc_top/clocks_scan.sdc

# The shift relation is added on the same ports, so that placement and repair see the 4 ns that a
# link into the next shift group gets in shift mode. Capture clocks stay in phase as in capture mode.
for {set group 0} {$group < 5} {incr group} {
  set rise [expr {$group * 4.0}]
  create_clock -add -name shift_clk$group -period 20.0 -waveform [list $rise [expr {$rise + 10.0}]] [get_ports scan_clk$group]
}
set_clock_uncertainty -setup 0.6 [get_clocks shift_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks shift_clk*]

# test_mode and scan_en stay free here, so that repair sees capture and shift paths too.
# clk and the scan clocks share the clock muxes' outputs but never run at the same time,
# and capture and shift are two relations of the same scan clocks.
set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks {scan_clk* shift_clk*}]
set_clock_groups -logically_exclusive -group [get_clocks scan_clk*] -group [get_clocks shift_clk*]

source constraints/xtc_top/boundary.sdc
source constraints/xtc_top/ports_data.sdc

# reset as in func
# rst_n counts from clk's source, because its bound below ignores clock latency
xtc_budget [list -clock clk] [expr {0.4 * 8.4918}] [get_ports rst_n] {}

# rst_n is asserted asynchronously and released through a synchronizer in every level, so it is
# bounded to one period instead of being timed as a clocked input, and has no hold check
set_max_delay 8.4918 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# the two test controls move at the tester's pace, so they are budgeted against a scan clock here.
# against clk, the free scan_en would ask for a 5,600-flop enable tree within 5 ns.
xtc_budget [at_mean_arrival scan_clk4] 8.0 [get_ports {test_mode scan_en}] {}

# Scan data only matter while the chains shift, so they are budgeted against the scan clocks: each
# partition's chains against its own group's clock, in phase as in capture and staggered as in shift,
# and the top's own chains against group 4. Against clk, a partition's last flop would drive scan_out
# across the die in 5 ns. A partition's registers are inside its view, so its group's budget counts
# from the clock's edge at the port, and repair sees the hold that shift and capture mode see.
set partition_chains [llength [get_pins u_part_0/scan_in*]]
set total_chains [llength [get_ports scan_in*]]
for {set group 0} {$group < 5} {incr group} {
  set first [expr {$group * $partition_chains}]
  set last [expr {$group < 4 ? $first + $partition_chains : $total_chains}]
  set inputs {}
  set outputs {}
  for {set index $first} {$index < $last} {incr index} {
    lappend inputs [get_ports "scan_in\[$index\]"]
    lappend outputs [get_ports "scan_out\[$index\]"]
  }
  xtc_budget [at_mean_arrival scan_clk$group] 8.0 $inputs $outputs
  set shift [at_mean_arrival shift_clk$group]
  set_input_delay {*}$shift -max 8.0 -add_delay $inputs
  set_input_delay {*}$shift -min 0.0 -add_delay $inputs
  set_output_delay {*}$shift -max 8.0 -add_delay $outputs
  set_output_delay {*}$shift -min 0.0 -add_delay $outputs
}

# functional paths between shift groups, as the shift constraints give them
# A shifting flop loads SCD, so a path from one group's edge into another group's D input is never
# sampled in shift. The shift relation gives these paths one scan period more for setup and keeps
# their hold check, as in the shift constraints, so that repair does not chase the 4 ns between
# the groups' edges (run T14's ECO). The flops are matched before and after scan replacement.
set partition_inputs {rin_valid rin_data[*] rin_head[*] rout_ready ctl_req_valid ctl_req_data[*] ctl_rsp_ready}
set shift_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3 shift_clk4}
for {set group 0} {$group < 4} {incr group} {
  set others [get_clocks [lsearch -all -inline -not $shift_clocks shift_clk$group]]
  set inputs [get_pins [lmap pin $partition_inputs { string cat u_part_$group/ $pin }]]
  # the partition registers these inputs at its pins, each pin stands for one flop's D. The
  # partitions are macros in the top's own runs, where their pins end the paths, and hierarchies
  # in flat timing, where the paths run through them.
  if {[get_property [get_cells u_part_$group] is_hierarchical]} {
    set_multicycle_path -setup 2 -from $others -through $inputs
    set_multicycle_path -hold 1 -from $others -through $inputs
  } else {
    set_multicycle_path -setup 2 -from $others -to $inputs
    set_multicycle_path -hold 1 -from $others -to $inputs
  }
}

set partition_shift_clocks [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]
set top_d [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df* && full_name !~ u_part_*"] -filter "lib_pin_name == D"]
# partition outputs into the top's flops: the exit stage, the corner stage and the control responses
set_multicycle_path -setup 2 -from $partition_shift_clocks -to $top_d
set_multicycle_path -hold 1 -from $partition_shift_clocks -to $top_d

