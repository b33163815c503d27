# clock tree: the kit's fanout limit of 8 binds the leaves. Buffers every 100 um gave a tree 12 levels
# deep with 2.1 to 2.6 ns of insertion, and the clock gates' branches 1.3 ns early; longer steps and
# balanced gating levels shorten both.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -distance_between_buffers 200 -sink_clustering_size 8 -sink_clustering_max_diameter 100
export SKIP_CTS_REPAIR_TIMING = 1
export XTC_FLOW_SDC = $(XTC_ROOT)/constraints/xtc_part/flow.sdc
export POST_CTS_TCL = $(XTC_ROOT)/flow/common/post_cts.tcl

# global route and antennas
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(XTC_ROOT)/flow/common/antenna_margin.tcl
# Decaps and fill take every free site before detailed routing, so a repair after it has no room
# for a diode (DPL-0036). Antennas are repaired at global routing only, and checked after.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# decaps go in before detailed routing, plain fill after it
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(XTC_ROOT)/flow/common/pre_route.tcl

export SKIP_REPORT_METRICS = 1
