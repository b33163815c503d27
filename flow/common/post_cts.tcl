# port budgets count from the tree's mean arrival, so the constraints are read again once it exists
set ::clock_tree_built 1
read_sdc $::env(XTC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
global_connect

estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
