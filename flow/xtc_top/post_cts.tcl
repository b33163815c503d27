# The clock groups that the flow wrote at placement survive the shift clocks' removal before the tree
# and no longer keep shift and capture apart (16,000 false setup misses of up to 11.6 ns), so every
# clock goes before the constraints are read again.
delete_clock [all_clocks]

# repair can drop a buffer over a partition, far from a row, and this stage has no DETAIL_PLACEMENT_ARGS
set ::env(DETAIL_PLACEMENT_ARGS) "-max_displacement {1500 250}"
source $::env(XTC_ROOT)/flow/common/post_cts.tcl
