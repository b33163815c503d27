include = "signoff/xtc_top.common.toml"

# each partition counts with the power of its own functional-workload run
[vars]
part_report = "build/signoff/xtc_part/report.json"
