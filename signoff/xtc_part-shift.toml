include = "signoff/xtc_part.toml"

[power]
mode = "shift"
workload = "test=shift"
