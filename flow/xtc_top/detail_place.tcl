# setup repair on the placed cells; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)

# cells added by repair come without supply connections
global_connect
