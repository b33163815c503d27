include = "signoff/xtc_top.toml"

[power]
mode = "shift"
workload = "test=shift"
