include = "signoff/xtc_top.common.toml"

# each partition counts with the power of its own functional-workload run
[vars]
part_report = "build/signoff/xtc_part/report.json"

# the workload run prints the bounds of its full-rate, full-scale traffic as these figures
[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"
