# clock tree below group 4's mux and its gates; the trunks to the five muxes are built before it.
# Buffers every 200 um made it 19 to 25 deep over the L, with 6.7 ns of mean latency; 400 um, 11 to 12.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers 400 -sink_clustering_size 8 -sink_clustering_max_diameter 200
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(XTC_ROOT)/flow/xtc_top/pre_cts.tcl
export XTC_FLOW_SDC = $(XTC_ROOT)/constraints/xtc_top/flow.sdc
export POST_CTS_TCL = $(XTC_ROOT)/flow/xtc_top/post_cts.tcl

# global route and antennas
# The repair after global routing legalizes its buffers inside repair_timing, in the placer's default
# window of about 240 um, and a buffer that it drops over a partition lies farther than that from any
# row (DPL-0036, run T8). Timing is repaired after the tree and by ECO on the routed database instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(XTC_ROOT)/flow/xtc_top/antenna_cells.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Decaps and fill take every free site before detailed routing, so a repair after it has no room
# for a diode (DPL-0036). Antennas are repaired at global routing only, and checked after.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# decaps go in before detailed routing, plain fill after it
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(XTC_ROOT)/flow/common/pre_route.tcl

export SKIP_REPORT_METRICS = 1

# final report
export PRE_FINAL_REPORT_TCL = $(XTC_ROOT)/flow/xtc_top/final_report.tcl
# The final report's own drop analysis takes 25 minutes on the L and feeds the grid from its own
# guess of the sources, so it is left to sign-off, which feeds it from the five taps.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
