include = "signoff/xtc_part.common.toml"

[power]
mode = "shift"
workload = "test=shift"
