# Yenisei-XTC

Yenisei-XTC is the upstream crosstalk canceller of a 16-port vectored VDSL2 line card. For each tone it takes the 16 received samples from the FFT, removes the crosstalk between the lines with two Gauss-Seidel sweeps, applies the inverse diagonal and passes the tone to the demapper, one tone every 64 cycles at 117.76 MHz. It is built in IHP SG13G2 as a top level, `xtc_top`, shaped as an L around the FFT block, and one hardened partition, `xtc_part`, placed four times in a ring. Twelve SRAMs hold the coefficients and a capture buffer, and the design has full scan with staggered shift clocks and memory BIST.

![Routed top level](doc/figures/xtc_top_routed.png)

The routed top of run T18 after its ECO, which rebuild R1 made again from a clean checkout with the same final netlist (signal routing on Metal3 to TopMetal1): partitions 1 and 0 along the south edge, 2 and 3 up the west edge, the capture SRAMs at the notch's inner corner, and the FFT block's quarter left empty at the northeast.

## Targets and results

Figures are from rebuild R1: `make signoff` started from an empty build folder at commit 841b890, which made the partition of run E4 and the top of run T18 again (the top's final netlist has T18's SHA-256, and every figure that the partition's runs record came out unchanged). Its top-level sign-off runs read the pending list of commit 6c17b28 and the Makefile of 112a65d. Project checks ran on R1's final netlists and on the parasitics of its sign-off runs. Rebuild R2, one uninterrupted `make signoff` from a clean clone of commit 6bcbfdd, made the same databases again and gave the same figures; the shift workload's power and drop at the top are R2's, with each partition at its shift figure.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 64 cycles per tone | 64 | bench at c4588e4, workload run |
| latency | at most 330 cycles | 315 | bench at c4588e4, workload run |
| setup at the slow corner, partition | 8.4918 ns | +0.019 ns func and bist, +4.43 ns shift and capture | R1, signoff (SIGNOFF PASS in both workloads) |
| hold, partition | 0 at every corner | +0.050 ns fast in every mode, +0.206 ns slow | R1, signoff |
| setup at the slow corner, top | 8.4918 ns | +0.170 ns func and bist, +0.246 ns shift and capture | R1, signoff (SIGNOFF PASS xtc_top) |
| setup at the fast corner, top | 8.4918 ns | +2.651 ns func and bist, +6.750 ns shift and capture | R1, signoff |
| hold, top | 0 at every corner | +0.221 ns slow; +0.052 ns fast (func, bist, capture), +0.099 ns fast (shift) | R1, signoff |
| flat timing across the levels | as the levels' limits | met in every mode at both corners: setup +0.019 ns func and bist (a partition's lane path) and +1.451 ns shift and capture at the slow corner; hold +0.221 ns slow, +0.035 ns fast | flat-timing on R1 |
| slew, load and fanout, top | the Liberty's and the SDC's | all pins within their limits (37 of 37 items) | R1, signoff |
| antennas | ratio at most 200 | sign-off's check: partition 0 nets, top 0 nets. The kit's deck made strict (diodes only), by hand on the GDS: partition 1 gate at 202.4; top 61 gates above 200, 51 of them above the 220 that the command's notes allow, up to 787, all input buffers of the ring links into partitions 1 and 3 (open, below) | R1, signoff; strict deck on R1 (*Runs*, record *Release runs*) |
| die area | 1,999,000 um2 partition (1569.12 x 1273.86 um), 22,702,000 um2 top (4762.56 x 4766.58 um) | 1,998,840 um2 and 22,701,100 um2 | R1, signoff |
| partition utilization | 53% | 53.16% after the ECO (743,400 um2 of cells); the floorplan check allows at most 53.0% and fails this item, which stays open (a core for exactly 53% would be under one row larger) | R1, `make xtc_part-check-routed` |
| top utilization over the L | 52% | 52.2% after the ECO, 52.6% expected final; 720,208 um2 of cells | R1, `make xtc_top-check-routed` |
| channels between partitions | at most 40 um | 29.8 um | R1, `make xtc_top-check-routed` |
| floorplan and scan targets, routed top | every item | all pass, the clock muxes and the pin list included | R1, `make xtc_top-check-routed` |
| scan chains | within 10% of each other | partition 311 to 312 flops, top 339; all 82 shift in simulation with the partitions' ring and control ports forced | scan-shift-sim on R1 |
| stagger | at most 25% in any 2 ns | 23.4% at both corners (the top's 6,102 flops in one window) | stagger on R1 |
| memory BIST on the final netlists | all twelve SRAMs pass | pass, and a stuck bit in each SRAM found exactly (13 runs, 5,345 cycles) | bist-sim on R1 |
| reset, four-state | no control output unknown | 20 control outputs known | reset-sim on R1 |
| coverage | lines and branches at least 90% | lines 99.1%, branches 98.4% | CI run at dce5fd9 |
| mutants | 26 of 30, 14 of 20 | top 27 of 30, 20 of 20 (3 survivors); partition 28 of 30, 18 of 20 (4 survivors); none visible at a port (*Yenisei-XTC verification*, section Mutants) | R1, signoff |
| static IR drop | at most 0.8% per level | partition 0.126% func, 0.094% shift; top 0.615% VDD and 0.570% VSS func, 0.698% VDD and 0.638% VSS shift with each partition at its shift figure of 43.88 mW | R1, signoff; shift at the top: R2, signoff |
| DRC, LVS | no error | partition 0 and pass; top 0 and pass; the kit's extra rules left out at the top | R1, signoff |
| router violations | 0 | partition 0, top 0 after the ECO; the routing check passes at both levels | R1, signoff |
| power at the typical corner | (figure for the IR-drop check) | partition 38.3 mW func, 43.9 mW shift; top 202.9 mW func and 225.2 mW shift, the whole block with each partition at its own run's figure for the workload | R1, signoff; shift at the top: R2, signoff |

## Status

Rebuild R2, one uninterrupted `make signoff` from a clean clone of commit 6bcbfdd with `build/` empty, gives `SIGNOFF PASS` for `xtc_part`, `xtc_part-shift`, `xtc_top` and `xtc_top-shift`, each a whole run with `--record`. The project's own checks then pass on R2's final netlists but one: flat timing across both levels in every mode at both corners, the stagger figure (23.4% at both corners), the scan shift simulation of all 82 chains, the memory BIST simulation of all twelve SRAMs, the four-state reset simulation and the floorplan and scan check of the routed top; the regenerated test description came out unchanged. The floorplan check of the routed partition fails its utilization, 53.2% against 53.0%, so the command ends in an error, as it is written to. R2 made every database of rebuild R1 again, byte for byte where a database is compared (the partition's databases, views and netlists and the top's ECO database and final netlist have R1's SHA-256), so the figures in the table hold for both. The top's shift-workload run now counts each partition with the power of the partition's own shift run, 43.88 mW, and reads 225.2 mW and a drop of 0.698%, within the top's 0.8%.

The functional configurations of both levels count power over the power window of the bench's workload run, 362 tone periods of full-scale random samples and coefficients at one tone every 64 cycles (*Yenisei-XTC verification*, section Functional power workload). The functional power and drops in the table were averaged over R1's whole workload run, about half of which wrote coefficients with the datapath idle, so they are below the full-scale figures and are to be solved again over the window.

The design is not signed off as a whole, for two reasons:

- The kit's antenna deck made strict, as the sign-off command's notes give it and run by hand, finds 51 gates above the allowed ratio of 220 in R1's top GDS (up to 787): the input buffers of the ring links from partition 0 to 1 and from 2 to 3, whose wires run up to 1.2 mm inside the driving partition, where neither level's antenna check sees them whole. Run A1 puts a diode beside each gate that a partition input drives: on its top's GDS after the ECO no gate stands above 220 (the highest at 206.1). Runs A2 to A5 keep those diodes; the strict deck finds no gate above 200 in A4's partition GDS, but each of these runs misses setup (*Runs*, records *Release runs* and *Partition area, port diodes and the ECO*).
- The floorplan check of the routed partition fails its utilization, 53.16% against the check's 53.0%, and stays open in `signoff/pending`. 4,813 of the partition's cells are tie cells, one for each flop whose `RESET_B` is tied high. Runs A2 to A5 let up to eight such pins in a 30 um square share one tie, and their routed partitions stand at 51.8 to 51.9% with the frozen outline. Those runs miss setup, A4 and A5 by 0.083 ns on one lane's paths from its `sram_multiply` register, which the flow's repair left at -0.125 ns at global routing, so their flow stays on the branch `part-area-5` (*Runs*, record *Partition area, port diodes and the ECO*).

The A runs found three faults in the flow on main. None changes a verdict of R1 or R2, whose sign-off runs time, extract and compare the layout with their own constraints:

- The partition flow's constraints set a hold uncertainty on the SRAMs' `A_CLK` pins, and an uncertainty on a pin replaces the clock's there, so the flow times paths into the SRAMs without their 0.25 ns of setup uncertainty; sign-off's constraints keep it.
- The ECO counts antenna diodes as fanout, as OpenROAD does, and answers a net of seven gates and four diodes with a buffer that its timer, reading extracted parasitics, sees with no wire (run A2: -1.55 ns at sign-off).
- The ECO routes again only the nets of cells that it adds, moves or resizes, so a pin swap keeps its old wires to the old pins. The swapped inputs are logically interchangeable, and LVS passes; R1's partition ECO swapped pins on four cells.

The corrections are commits 19c33a9, 6173df5 and cc4c7e7 on the branch.

`signoff run --release` passes for `xtc_part` and `xtc_part-shift` on R1's databases. The top's release run was stopped when its DRC ran out of the memory given to it beside R2, and the shift workload's has not been made. Release 1.0 is the design of R1 and R2, with what stays open listed in its notes (*Yenisei-XTC release 1.0*). The runs are in `runs/`.

The shift workload's functional paths between shift groups are never sampled, because every scan flop loads SCD while `scan_en` is high. The shift constraints give exactly these paths one scan period more for setup and keep their hold check, and the scan shift simulation forces their D side with a pattern of its own while every chain must shift exactly (specification, section Clocks, resets and modes).

The SRAM read data of the partition are held to the kit's 64 fF. The flow platform's copy of the SRAM Liberty writes that limit as `"6.4e-14"`, which the flow's timer reads as 0 pF, so the partition's SDC sets the 64 fF for the flow's repair. The worst `A_DOUT` load in E4 is 18.4 fF at the slow corner; R1's partition runs read 16.9 fF at the typical corner and 15.4 fF at the fast one, against 64 fF.

The kit's extra DRC rules are left out of the top's runs, as a release run of a block of over 10,000 cells leaves them out: on the whole L they held 38 GB after 20 minutes.

The sign-off command's antenna check reads no antenna values for the partition's inputs, since the partition's abstract has none, so nets from the top into a partition are not checked against the rule there (the check's note on every top run). The strict deck above, run by hand on the merged GDS, is what judges them; it is not a check of the project's, and its figures are in *Runs*, record *Release runs*.

The flow and every sign-off run use the flow platform's standard-cell Liberty (revision 0.1.3). The kit's own copy (revision 0.1.4) reads about 4% slower on the partition's lane paths, and timed with it the partition's worst func path misses by 0.31 ns (flat timing of E4 and T14). Which revision the chip is signed off with is for integration to settle.

The RTL is frozen at commit 76ef80c, with the outlines of the partition and the L given in the specification's floorplan section. From then on an RTL change needs a reason from a report, a review or a failing test; the one made since, in the top's control bus, is listed in the specification.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/common`, `rtl/part`, `rtl/top` | SystemVerilog, one module per file; the package `xtc_pkg` sets `LANES` |
| `tb` | self-checking testbench and the SRAM models it uses |
| `model` | bit-exact reference model, its tests and the generator of `tests/cases` |
| `tests/cases` | test inputs and expected outputs, generated by `model/gen_cases.py` |
| `constraints` | SDC by level and mode (func, bist, shift, capture) |
| `flow` | OpenROAD-flow-scripts configuration and Tcl hooks by level, shared scan scripts |
| `scripts` | floorplan generators and the floorplan and scan checks |
| `signoff` | sign-off configurations, locked limits and the pending list |
| `doc` | specification, interface, design review, test description |
| `runs` | table and records of the runs that decided something |

## Tools

The project needs the installed OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Python 3, the IHP SG13G2 kit (`PDK_ROOT`) and the machine's `signoff` command, which is the project's sign-off. Only a `signoff` run that ends in SIGNOFF PASS counts as signed off.

## Use

The test command is `.ci/run`, which calls `make ci`. After the model's tests, CI runs two branches side by side, each of which can also be run alone. `make ci-signoff` runs `signoff` on the RTL, with the bench at both levels and coverage and mutants at the top. `make ci-flow` takes the partition through placement with its floorplan and scan checks, its early sign-off and its views, and then the top through synthesis and floorplan, where `make xtc_top-pins` holds the committed pin list to the top's pins. The top's placement, its early sign-off and its floorplan check on the placed top stay in the full flow (`make xtc_top-place xtc_top-early xtc_top-check`) and are not part of CI. A clean clone at commit c4a863c passed `.ci/run` with an empty HOME in 394 s (7 min) with nothing else running, one at 6bcbfdd, which split the top's sign-off configuration, in 579 s beside a top-level sign-off run and an antenna deck, one at 8592eb1 in 431 s with nothing else running, and one at 1dd0fab in 388 s.

| command | does |
|---|---|
| `make bench` | all bench runs on the RTL under `signoff` |
| `make cases` | regenerates `tests/cases` from the model |
| `make xtc_part-place` | partition: synthesis, floorplan, placement |
| `make xtc_part-abstract` | partition views for the top |
| `make xtc_top-place` | top: synthesis, floorplan, placement |
| `make xtc_part-check xtc_top-check` | floorplan and scan checks |
| `make xtc_part-check-routed xtc_top-check-routed` | the same checks on the routed databases after the ECOs, as `make signoff` runs them |
| `make xtc_top-pins` | holds `doc/pins/xtc_top_pins.csv` to the pins of the top's floorplan database, as CI does |
| `make xtc_part-early xtc_top-early` | early sign-off of constraints and taps |
| `make xtc_part-final xtc_part-eco xtc_part-views` | partition: clock tree, routing, GDS, the ECO on the routed database, and its routed views for the top |
| `make xtc_top-final xtc_top-eco` | top: clock tree, routing, GDS with the partitions merged, and the ECO on the routed database against sign-off's parasitics |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command at both levels and both workloads, and the project's own checks |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlists, SPEF and SDC for chip integration, in `build/handoff`, from the databases that sign-off read |
| `make pin-order` | regenerates the top's pin list `doc/pins/xtc_top_pins.csv` from the routed database |
| `make test-description` | regenerates the scan and BIST description `doc/test/xtc_test_description.json` from the final netlists, after `make bist-sim` |
| `make scan-shift-sim reset-sim bist-sim` | netlist simulations: every scan chain, four-state reset, memory BIST on all twelve SRAMs |
| `make flat-timing stagger` | timing across both levels in one session, and the shift-edge stagger figure |

`build/` holds every result and is never committed.
