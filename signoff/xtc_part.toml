include = "signoff/xtc_part.common.toml"

# the workload run prints the bounds of its full-rate, full-scale traffic as these figures
[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"
