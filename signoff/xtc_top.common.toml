# What the top's two configurations share: signoff/xtc_top.toml (functional workload) and
# signoff/xtc_top-shift.toml (shift workload) include it.
include = "signoff/xtc_top.limits.toml"
design = "design.json"
# the whole L takes the router's rule check past its 10-minute default
patience = 4
# the five scan clocks come from one tester source, in phase in capture and 4 ns apart in shift
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3", "scan_clk4"]]

# the flow's last variant is the ECO on the routed database; base is the routed database before it
[vars]
variant = "eco"
part_views = "build/xtc_part/abstract"
part_gds = "build/xtc_part/results/ihp-sg13g2/xtc_part/eco/6_final.gds"
# part_report, the partition's sign-off run whose power each of the four copies counts, is set by
# signoff/xtc_top.toml (functional workload) and signoff/xtc_top-shift.toml (shift workload)

[files]
synth = "build/xtc_top/results/ihp-sg13g2/xtc_top/base/1_2_yosys.v"
odb = "build/xtc_top/results/ihp-sg13g2/xtc_top/$variant/6_final.odb"
gds = "build/xtc_top/results/ihp-sg13g2/xtc_top/$variant/6_final.gds"

# The kit's extra rules on the whole L held 38 GB after 20 minutes and were stopped before they ended;
# they are left out as a release run of a block over 10,000 cells leaves them out.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "xtc_part"
lef = "$part_views/xtc_part.lef"
gds = "$part_gds"
report = "$part_report"
lib = { slow = "$part_views/xtc_part_slow.lib", typical = "$part_views/xtc_part_typ.lib", fast = "$part_views/xtc_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/xtc_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/xtc_top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/xtc_top/capture.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes = ["func", "bist"]
reason = "asserted asynchronously, released through u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part_*.rst_n"]
modes = ["func", "bist"]
reason = "each partition releases rst_n through its own synchronizer, which the partition's sign-off checks"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part_*.scan_in"]
modes = ["func", "bist"]
reason = "scan data reach only the scan inputs of the chain heads, which scan_en, held at 0 here, leaves unselected"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the synchronizers are bypassed and the tester drives the reset"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched to their scan_in and scan_out bits after placement, and each partition's inside it"

# five taps a rail on TopMetal2, three on the west edge and two on the north edge, as
# scripts/floorplan_top.py places them
[power]
sources.VDD = [["TopMetal2", 1.000, 257.040], ["TopMetal2", 1.000, 710.640], ["TopMetal2", 1.000, 1164.240], ["TopMetal2", 326.080, 4765.580], ["TopMetal2", 1535.680, 4765.580]]
sources.VSS = [["TopMetal2", 1.000, 294.840], ["TopMetal2", 1.000, 748.440], ["TopMetal2", 1.000, 1202.040], ["TopMetal2", 666.280, 4765.580], ["TopMetal2", 2405.080, 4765.580]]

