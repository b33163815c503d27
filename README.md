# Yenisei-XTC

Yenisei-XTC is the upstream crosstalk canceller of a 16-port vectored VDSL2 line card. For each tone it takes the 16 received samples from the FFT, removes the crosstalk between the lines with two Gauss-Seidel sweeps, applies the inverse diagonal and passes the tone to the demapper, one tone every 64 cycles at 117.76 MHz. It is built in IHP SG13G2 as a top level, `xtc_top`, shaped as an L around the FFT block, and one hardened partition, `xtc_part`, placed four times in a ring. Twelve SRAMs hold the coefficients and a capture buffer, and the design has full scan with staggered shift clocks and memory BIST.

![Routed top level](doc/figures/xtc_top_routed.png)

The routed top of rebuild R7 after its ECO (signal routing on Metal3 to TopMetal1, `make xtc_top-image-routed`): partitions 1 and 0 along the south edge, 2 and 3 up the west edge, the capture SRAMs at the notch's inner corner, and the FFT block's quarter at the northeast, hatched where the top's TopMetal2 obstruction keeps it free.

## Targets and results

Figures are from rebuild R7 (*Runs*, record *Rebuild R7*), which rebuilt both levels from an empty build folder with antenna diodes beside the gates behind the partition's input ports and beside the SRAM inputs of both levels, placed by the ECOs, which now run in two rounds at each level, the second against sign-off's extraction of the first. R6 laid out the top again at commit f2c9833 with the five taps a rail of the requirements, on the west and north edges, against R5's partition, whose inputs it left unchanged. R5 was one `make signoff` from an empty build folder at the content of commit 02e9807, which rebuilt the partition of rebuild R3 with the same database digest. R3 laid out both levels again after four repairs of release 1.0: the BIST engine holds `A_BIST_EN` one edge past a reset, the ring entry holds new tones of a group while a coefficient write of that group waits, the top's shift constraints name the partitions' pins in a form that the flat netlist keeps, and the functional power is counted over a window of full-rate, full-scale traffic (record *Rebuild R3*). Project checks ran on R7's final netlists and on the parasitics of its functional sign-off runs.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 64 cycles per tone | 64 | bench at 02e9807, workload run |
| latency | at most 330 cycles | 315 | bench at 02e9807, workload run |
| setup at the slow corner, partition | 8.4918 ns | +0.076 ns func and bist, +4.37 ns shift and capture | R7, signoff (SIGNOFF PASS in both workloads) |
| hold, partition | 0 at every corner | +0.051 ns fast, +0.246 ns slow | R7, signoff |
| setup at the slow corner, top | 8.4918 ns | +0.322 ns func and bist, +0.551 ns shift and capture | R7, signoff |
| setup at the fast corner, top | 8.4918 ns | +2.707 ns func and bist, +6.863 ns shift and capture | R7, signoff |
| hold, top | 0 at every corner | +0.227 ns slow; +0.091 ns fast (func, bist), +0.074 ns fast (capture), +0.094 ns fast (shift) | R7, signoff |
| flat timing across the levels | as the levels' limits | met in every mode at both corners on the constraints as `make handoff` writes them: setup +0.076 ns func and bist and +0.256 ns shift and capture at the slow corner; hold +0.231 ns slow, +0.056 ns fast | flat-timing on R7 |
| slew, load and fanout, top | the Liberty's and the SDC's | all pins within their limits (37 of 37 items) | R7, signoff |
| antennas | ratio at most 200 | sign-off's check: 0 nets at both levels. The kit's deck made strict (a diode or driver counts only where metal already joins it), by hand, on the final merged top GDS: 4 gates at 200.1 to 202.7, none above the 220 that the command's notes allow (R6's merged top: 57 nets above 200, up to 1182) | R7, signoff; strict deck on R7's final GDS of each level (*Runs*, record *Rebuild R7*) |
| die area | 1,999,000 um2 partition (1569.12 x 1273.86 um), 22,702,000 um2 top (4762.56 x 4766.58 um) | 1,998,840 um2 and 22,701,100 um2, the notch at release 1.0's (2488.32, 2491.02) | R7, signoff |
| partition utilization | 53% | 53.4% after the ECO (747,600 um2 of cells, 547 of them antenna diodes); the floorplan check allows at most 53.0% and fails this item, which stays open (a core for exactly 53% would be about 9 um taller) | R7, `make xtc_part-check-routed` |
| top utilization over the L | 52% | 52.2% placed, 52.6% expected final | R7, `make xtc_top-check-routed` |
| channels between partitions | at most 40 um | 29.8 um | R7, `make xtc_top-check-routed` |
| floorplan and scan targets, routed top | every item | all pass, the clock muxes, the pin list and the five taps a rail on the west and north edges included | R7, `make xtc_top-check-routed` |
| scan chains | within 10% of each other | partition 311 to 312 flops, top 339 to 340; all 82 shift in simulation with the partitions' ring and control ports forced | scan-shift-sim on R7 |
| stagger | at most 25% in any 2 ns | 23.5% at both corners (the top's 6,109 flops in one window) | stagger on R7 |
| memory BIST on the final netlists | all twelve SRAMs pass | pass, and a stuck bit in each SRAM found exactly (13 runs, 5,345 cycles) | bist-sim on R7 |
| reset, four-state | no control output unknown | 20 control outputs known | reset-sim on R7 |
| coverage | lines and branches at least 90% | top: lines 99.1%, branches 98.4%; partition: lines 98.9%, branches 98.4% | R7, signoff |
| mutants | 26 of 30, 14 of 20 | top 27 of 30, 20 of 20 (3 survivors); partition 28 of 30, 18 of 20 (4 survivors); no survivor can change an output port of the top (*Yenisei-XTC verification*, section Mutants) | R7, signoff |
| static IR drop | at most 0.8% per level | partition 0.234% func, 0.117% shift; top, fed from five taps a rail on the west and north edges: func 0.661% on VDD and 0.653% on VSS, shift 0.549% on VDD and 0.531% on VSS | R7, signoff |
| DRC, LVS | no error | partition 0 and pass; top 0 and pass; the kit's extra rules left out at the top | R7, signoff |
| router violations | 0 | partition 0, top 0 after the ECO; the routing check passes at both levels | R7, signoff |
| power at the typical corner | (figure for the IR-drop check) | partition 55.07 mW func over the power window, 43.54 mW shift; top 271.1 mW func and 224.1 mW shift, the whole block with each partition at its own run's figure | R7, signoff |

## Status

Rebuild R7 gives `SIGNOFF PASS` for `xtc_part` and `xtc_part-shift`, and `SIGNOFF OPEN` for `xtc_top` and for `xtc_top-shift`, with 29 checks passed each and only the exception check's path count open. The open item is a fault of the sign-off command's search (below), so no design item stands against the top's sign-off runs, but only `SIGNOFF PASS` counts as signed off.

The top is fed from the five taps a rail of the requirements, three on the west edge and two on the north edge, and its IR-drop check takes exactly those as its power sources. Each rail's westmost TopMetal1 strap in the corner square is widened to a 28 um spine under the east-west straps, so each west tap feeds every strap of its rail, and the TopMetal2 straps are 26 um wide (specification, section Floorplan). In the functional workload R7's worst drop lies at partition 0, at the far end of the south arm from the west taps: 0.661% on `VDD` and 0.653% on `VSS`. In the shift workload it is 0.549% on `VDD`, beside the capture SRAMs under the notch's corner, and 0.531% on `VSS` at partition 0. All four are within the top's 0.8%.

The project's own checks pass on R7's final netlists but one: flat timing across both levels in every mode at both corners on the constraints as `make handoff` writes them, the stagger figure (23.5% at both corners), the scan shift simulation of all 82 chains, the memory BIST simulation of all twelve SRAMs, the four-state reset simulation and the floorplan and scan check of the routed top, whose taps item holds five pins a rail on the west and north edges. The floorplan check of the routed partition fails its utilization, 53.4% against 53.0%.

The design is not signed off as a whole, for these reasons:

- The sign-off command's exception check counts no path for the shift mode's two multicycle paths into the partitions' pins. Once one search has run in a session, the installed OpenSTA's `find_timing_paths` with `-from` a clock and `-through` a pin returns no path for any pin, also through the launching flop's output in the project's two-flop case, while `-through` alone, or with `-to` a clock, returns the paths (`tests/cases/flat_sdc/search.tcl`). The check counts with `-from` and `-through`. It was tried again with `signoff` 1.6d on the tops of R3 to R7 with the same result. The row in `signoff/pending` starts with `tool:`, and the project's flat timing and its two-flop case stand in (below).
- The floorplan check of the routed partition fails its utilization, 53.4% against the check's 53.0% (53.2% before the antenna diodes), and stays open in `signoff/pending`. 4,813 of the partition's cells are tie cells, one for each flop whose `RESET_B` is tied high. Runs A2 to A5 let up to eight such pins in a 30 um square share one tie and reached 51.8 to 51.9% with the frozen outline, but missed setup by 0.083 ns on one lane's paths (*Runs*, record *Partition area, port diodes and the ECO*).

Antennas across the levels: the kit's antenna deck made strict, as the sign-off command's notes give it and run by hand, found 57 nets above the ratio of 200 in R6's merged top GDS, up to 1182 on Metal4, at the gates behind the ring inputs of partitions 1 and 3. Those links cross a channel without rows, so the top placed no diode on them, and neither level's own check sees the whole net; the SRAMs' LEFs also leave out the SRAMs' internal wiring, up to 41% of the ratio. The partition's ECO now places a diode beside every gate behind an input port and beside every SRAM input except the functional address and enables, and the top's ECO beside every capture SRAM input (`flow/common/eco_diodes.tcl`). On R7's final merged top GDS the same deck finds four gates at 200.1 to 202.7 and none above the 220 that the command's notes allow. Its first-round GDS had one gate at 316.5, behind a partition output whose wire inside the partition reaches the pin away from its driver; the second round gives that buffer the gate of an `sg13g2_buf_8` (integration notes, section Antennas). The deck is not a check of the project's and runs about 70 minutes on one thread.

The ECO is a stage of the flow at each level (`flow/common/eco.tcl` and its hooks), and from R7 on it runs in two rounds at each level. At the top the first round (variant `eco1`) repairs against sign-off's extraction of the routed top with the hooks `flow/xtc_top/eco_resize.tcl` and `flow/common/eco_diodes.tcl`, 1,178 cells added, moved or resized in R7. It sizes up drivers from 240 fF on the extracted wires, four fifths of the cells' 300 fF, because it routes again the nets of the cells that its placement moves, and in R4 that took one port driver's load from under 270 fF to 315.6 fF. That sizing comes after its hold repair, and in R7 it left one capture-mode path 0.0028 ns short of hold at sign-off; one 408 um net behind an `sg13g2_nand4_1` also kept 2.846 ns of slew. The second round (variant `eco`) repairs timing against sign-off's extraction of the first, buffers every driver whose extracted slew is over 2.0 ns (`flow/common/eco_slew.tcl`, 17 in R7) and gives the gates that the strict deck listed more gate area (`flow/common/eco_gate_area.tcl`, one), 65 cells in all. No script or patch of an ECO or a metal change in the tree is left unused by R7's layout.

Two faults of the ECO found by the earlier runs A2 to A5 stay open on main. The ECO counts antenna diodes as fanout, as OpenROAD does, and can answer a net of gates and diodes with a buffer that its timer sees with no wire (run A2: -1.55 ns at sign-off). It routes again only the nets of cells that it adds, moves or resizes, so a pin swap keeps its old wires to the old pins; the swapped inputs are logically interchangeable and LVS passes, R3's partition ECO swapped three pins, and R7's second top round one. The corrections were made on a branch that was not kept.

The functional configurations of both levels count power over the power window of the bench's workload run, 362 tone periods of full-scale random samples and coefficients at one tone every 64 cycles (*Yenisei-XTC verification*, section Functional power workload). Over the window a partition draws 55.06 mW, where R1 counted 38.31 mW over its whole workload run, about half of which wrote coefficients with the datapath idle.

`signoff run --release` passed for `xtc_part` and `xtc_part-shift` on R5's databases, 30 checks each; it was not run on R7, nor at the top, whose exception check is open. Release 1.0 is the design of R1 and R2, with what stays open listed in its notes (*Yenisei-XTC release 1.0*); R3 to R7 are not released. The runs are in `runs/`.

The shift workload's functional paths between shift groups are never sampled, because every scan flop loads SCD while `scan_en` is high. The shift constraints give exactly these paths one scan period more for setup and keep their hold check, and the scan shift simulation forces their D side with a pattern of its own while every chain must shift exactly (specification, section Clocks, resets and modes). The constraints name the partitions' pins in these exceptions with `-through`, which both the top's own runs, where the pins end the paths at the partition's Liberty, and the flat netlist keep. The sign-off command's exception check counts no path for them, because of how it searches (`signoff/pending`), and the project's flat timing and its two-flop case stand in.

The SRAM read data of the partition are held to the kit's 64 fF. The flow platform's copy of the SRAM Liberty writes that limit as `"6.4e-14"`, which the flow's timer reads as 0 pF, so the partition's SDC sets the 64 fF for the flow's repair. R5's partition runs read at most 16.7 fF at the slow corner, 15.3 fF at the typical corner and 14.0 fF at the fast one.

The kit's extra DRC rules are left out of the top's runs, as a release run of a block of over 10,000 cells leaves them out: on the whole L they held 38 GB after 20 minutes.

The sign-off command's antenna check reads no antenna values for the partition's inputs, since the partition's abstract has none, so nets from the top into a partition are not checked against the rule there (the check's note on every top run). The diodes of both levels' ECOs (integration notes, section Antennas) cover those gates by construction, and the strict deck, run by hand on the merged GDS, is what judges them; it is not a check of the project's, and its figures are in *Runs*, record *Rebuild R7*: R7's final merged top has no gate above 220.

The flow and every sign-off run use the flow platform's standard-cell Liberty (revision 0.1.3). The kit's own copy (revision 0.1.4) reads about 4% slower on the partition's lane paths, and timed with it the partition's worst func path misses by 0.31 ns (flat timing of E4 and T14). Which revision the chip is signed off with is for integration to settle.

The RTL is frozen at commit 76ef80c, with the outlines of the partition and the L given in the specification's floorplan section. From then on an RTL change needs a reason from a report, a review or a failing test; the three made since, in the top's control bus, in the decoder and ring entry and in the BIST engine, are listed in the specification.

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

The test command is `.ci/run`, which calls `make ci`. After the model's tests, CI runs two branches side by side, each of which can also be run alone. `make ci-signoff` runs `signoff` on the RTL, with the bench at both levels and coverage and mutants at the top. `make ci-flow` takes the partition through placement with its floorplan and scan checks, its early sign-off and its views, and then the top through synthesis and floorplan, where `make xtc_top-pins` holds the committed pin list to the top's pins. The top's placement, its early sign-off and its floorplan check on the placed top stay in the full flow (`make xtc_top-place xtc_top-early xtc_top-check`) and are not part of CI. A clean clone at commit c4a863c passed `.ci/run` with an empty HOME in 394 s (7 min) with nothing else running, one at 6bcbfdd, which split the top's sign-off configuration, in 579 s beside a top-level sign-off run and an antenna deck, one at 8592eb1 in 431 s with nothing else running, one at 1dd0fab in 388 s, one at 8d3c433 in 453 s beside a top-level sign-off run, one at 02e9807 in 612 s beside a top-level sign-off run, one at c8f3575 in 426 s beside a top-level sign-off run, one at 6112f2a in 336 s with nothing else running, one at cad120f in 726 s beside a top-level sign-off run, and one at e9a8faf in 459 s with nothing else running.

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
| `make xtc_top-image-routed` | draws the routed top after its ECO, as in the picture above |
| `make pin-order` | regenerates the top's pin list `doc/pins/xtc_top_pins.csv` from the routed database |
| `make test-description` | regenerates the scan and BIST description `doc/test/xtc_test_description.json` from the final netlists, after `make bist-sim` |
| `make scan-shift-sim reset-sim bist-sim` | netlist simulations: every scan chain, four-state reset, memory BIST on all twelve SRAMs |
| `make flat-timing stagger` | timing across both levels in one session, and the shift-edge stagger figure |

`build/` holds every result and is never committed.
