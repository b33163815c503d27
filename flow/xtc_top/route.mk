# clock tree below group 4's mux and its gates; the trunks to the five muxes are built before it
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers 200 -sink_clustering_size 8 -sink_clustering_max_diameter 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(XTC_ROOT)/flow/xtc_top/pre_cts.tcl
export XTC_FLOW_SDC = $(XTC_ROOT)/constraints/xtc_top/flow.sdc
export POST_CTS_TCL = $(XTC_ROOT)/flow/common/post_cts.tcl

# global route and antennas
export PRE_GLOBAL_ROUTE_TCL = $(XTC_ROOT)/flow/xtc_top/antenna_cells.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# decaps go in before detailed routing, plain fill after it
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(XTC_ROOT)/flow/common/pre_route.tcl

export SKIP_REPORT_METRICS = 1
