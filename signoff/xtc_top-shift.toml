include = "signoff/xtc_top.common.toml"

# each partition counts with the power of its own shift-workload run, not its functional one
[vars]
part_report = "build/signoff/xtc_part-shift/report.json"

[power]
mode = "shift"
workload = "test=shift"
