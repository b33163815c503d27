# shared by signoff/xtc_part.toml (functional workload) and signoff/xtc_part-shift.toml (shift workload)
include = "signoff/xtc_part.limits.toml"
design = "designs/xtc_part.json"

# the flow's last variant is the ECO on the routed database; base is the routed database before it
[vars]
variant = "eco"

[files]
synth = "build/xtc_part/results/ihp-sg13g2/xtc_part/base/1_2_yosys.v"
odb = "build/xtc_part/results/ihp-sg13g2/xtc_part/$variant/6_final.odb"
gds = "build/xtc_part/results/ihp-sg13g2/xtc_part/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

# used by the top's bench, which tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/xtc_part/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/xtc_part/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/xtc_part/capture.sdc"]

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 25

# every ring and control port is registered at its pin, and the facing stage takes the rest
[[timing.port]]
name = ["rin_*", "rout_*", "ctl_*"]
modes = ["func", "bist"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains to scan_in and scan_out after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously, released through u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the synchronizer is bypassed and scan controls the reset"
