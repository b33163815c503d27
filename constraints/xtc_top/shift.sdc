set scan_step 4.0
source constraints/xtc_top/clocks_scan.sdc

# scan shift: the clock muxes pass the scan clocks
set_case_analysis 1 [get_ports test_mode]
# scan flops take SCD and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]
# reset stays released while the chains shift: five staggered groups leave it no common window
set_case_analysis 1 [get_ports rst_n]

source constraints/xtc_top/boundary.sdc
source constraints/xtc_top/ports_scan.sdc

# functional paths between shift groups
# With scan_en at 1 every scan flop loads SCD, so a path that starts at one group's edge and ends
# on the functional D input of another group's flop is never sampled. The kit's scan flops check
# D without a condition on SCE, so these paths get one scan period more for setup, into D only,
# and keep their hold check at the usual edge. No chain leaves its group, so every scan path keeps
# its single-cycle checks. The scan shift simulation drives these D inputs with a pattern of their
# own and asserts that no flop behind them samples it.
set partition_inputs {rin_valid rin_data[*] rin_head[*] rout_ready ctl_req_valid ctl_req_data[*] ctl_rsp_ready}
set scan_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3 scan_clk4}
for {set group 0} {$group < 4} {incr group} {
  set others [get_clocks [lsearch -all -inline -not $scan_clocks scan_clk$group]]
  set inputs [get_pins [lmap pin $partition_inputs { string cat u_part_$group/ $pin }]]
  # The partition registers these inputs at its pins, so each pin stands for one flop's D. The pins
  # are named with -through. In the top's own runs they end the paths at the partition's Liberty,
  # and on the flat netlist they are hierarchical pins, which OpenSTA drops from -to.
  set_multicycle_path -setup 2 -from $others -through $inputs
  set_multicycle_path -hold 1 -from $others -through $inputs
}

set partition_clocks [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set top_d [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf* && full_name !~ u_part_*"] -filter "lib_pin_name == D"]
# partition outputs into the top's flops: the exit stage, the corner stage and the control responses
set_multicycle_path -setup 2 -from $partition_clocks -to $top_d
set_multicycle_path -hold 1 -from $partition_clocks -to $top_d
