# Yenisei-XTC

Yenisei-XTC is the upstream crosstalk canceller of a 16-port vectored VDSL2 line card. For each tone it takes the 16 received samples from the FFT, removes the crosstalk between the lines with two Gauss-Seidel sweeps, applies the inverse diagonal and passes the tone to the demapper, one tone every 64 cycles at 117.76 MHz. It is built in IHP SG13G2 as a top level, `xtc_top`, shaped as an L around the FFT block, and one hardened partition, `xtc_part`, placed four times in a ring. Twelve SRAMs hold the coefficients and a capture buffer, and the design has full scan with staggered shift clocks and memory BIST.

![Routed top level](doc/figures/xtc_top_routed.png)

The routed top of run T12 after its ECO (signal routing on Metal3 to TopMetal1): partitions 1 and 0 along the south edge, 2 and 3 up the west edge, the capture SRAMs at the notch's inner corner, and the FFT block's quarter left empty at the northeast.

The design is not signed off. The partition is: run E4, the routed partition after its ECO rebuilt from a clean checkout, passes every check of `signoff` in all four modes (func, bist, shift, capture) with `SIGNOFF PASS xtc_part`. The top, run T12, is routed against it and repaired by its own ECO stage. Its sign-off run passes func, bist and capture setup and every hold check but one at every corner, LVS, the grid, the router's rule check of the whole L and all 24 gate simulations, and finds no antenna over the ratio. Its level check fails because the partition's shift-workload run has no row in `runs/signoff.csv`. Open are shift setup into the exit stage (-0.444 ns), five hold endpoints at the fast corner (-0.027 ns), slew and load on the scan nets into partition 0, and DRC, whose 3,418 markers all lie under the VSS bars of the north supply bus, where two sets of TopVia2 arrays overlap. The static drop meets its 0.8% in both workloads (0.70% on VDD, 0.63% on VSS, functional and shift alike). The open items, with their figures, are in `signoff/pending`. See the table and `runs/`.

The kit's extra DRC rules are left out of the top's runs, as a release run of a block of over 10,000 cells leaves them out: on the whole L they held 38 GB after 20 minutes.

The top's flow has changed since T12 (run T13, taken to global routing only): the partitions' scan nets are buffered along the strip instead of over the partitions, which took the worst hold at global route from -1.57 to -0.02 ns, and a strap that runs into the north supply bus no longer gets TopVia2 arrays of its own under the bus, which removes the overlapping arrays behind the DRC markers. The figures below are T12's.

The RTL is frozen at commit 76ef80c, with the outlines of the partition and the L given in the specification's floorplan section. From then on an RTL change needs a reason from a report, a review or a failing test; the one made since, in the top's control bus, is listed in the specification.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 64 cycles per tone | 64 | bench at c4588e4, workload run |
| latency | at most 330 cycles | 315 | bench at c4588e4, workload run |
| setup at the slow corner, partition | 8.4918 ns | +0.019 ns func and bist, +4.43 ns shift and capture (P6 before the ECO: -0.34 ns) | E4 at 0edbacc, signoff (SIGNOFF PASS) |
| hold, partition | 0 at every corner | +0.050 ns fast in every mode, +0.206 ns slow (P6: -0.03 ns) | E4 at 0edbacc, signoff |
| setup at the slow corner, top | 8.4918 ns | func and bist +0.267 ns, capture +3.892 ns, shift -0.444 ns (32 endpoints, partition 3 into the exit stage); T11: -0.123 and -1.449 ns | T12 at 86cd0a7, signoff after the ECO |
| hold, top | 0 at every corner | func and bist -0.027 ns fast (5 endpoints, entry stage into partition 0), shift and capture +0.011 ns fast, +0.186 ns slow in every mode; T11: -0.086 and -0.060 ns | T12 at 86cd0a7, signoff after the ECO |
| flat timing across the levels | as the levels' limits | setup -0.796 ns func and -2.186 ns shift and capture at the slow corner (the scan nets into partition 0), shift links down to -0.739 ns (partition 3 to the exit stage); hold met at the slow corner, -0.058 ns func, -0.020 ns shift and -0.051 ns capture at the fast one; T11: -2.908, -4.430 and -0.234 ns | flat-timing on E4 and T12 |
| partition utilization | 53% | 53.2% after the ECO (743,400 um2 of cells), 53.1% in P6 | E4 at 0edbacc |
| top utilization over the L | 52% | 52.1% after the ECO, 52.5% expected final (floorplan check on the routed database); 716,759 um2 of cells | T12 at 86cd0a7 |
| channels between partitions | at most 40 um | 29.8 um | T12, floorplan check |
| scan chains | within 10% of each other | partition 311 to 312 flops, top 339; all 82 shift in simulation | scan-shift-sim on E4 and T12 |
| stagger | at most 25% in any 2 ns | 23.4% at both corners (the top's 6,102 flops in one window) | stagger on E4 and T12 |
| memory BIST on the final netlists | all twelve SRAMs pass | pass, and a stuck bit in each SRAM found exactly (13 runs) | bist-sim on E4 and T12 |
| reset, four-state | no control output unknown | 20 control outputs known | reset-sim on E4 and T12 |
| coverage | lines and branches at least 90% | lines 99.1%, branches 98.4% | CI run at dce5fd9 |
| mutants | 26 of 30, 14 of 20 | top 27 of 30, 20 of 20; partition 28 of 30, 17 of 20 (five survivors, none visible at a port) | CI run at dce5fd9; E4's sign-off |
| static IR drop | at most 0.8% per level | partition 0.126% func, 0.094% shift; top 0.70% VDD and 0.63% VSS func (T11: 1.007% and 0.914%), shift 0.70% VDD and 0.63% VSS (T11: 1.004% VDD) | E4 and T12, signoff |
| DRC, LVS | no error | partition 0 and pass; top LVS pass, DRC 3,418 markers of TopVia2 width and space (TV2.a, TV2.b) under the north VSS bars, the kit's extra rules left out | E4 and T12, signoff |
| power at the typical corner | (figure for the IR-drop check) | partition 38.3 mW func, 43.9 mW shift; top 225.0 mW func, 225.2 mW shift | E4 and T12, signoff |
| antennas | ratio at most 200 | partition 0 nets, top 0 nets (T10: 28) | E4 and T12, signoff |
| router violations | 0 | partition 0, top 0 after the ECO, and the router's rule check of the whole L passes | E4 and T12 |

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

The test command is `.ci/run`, which calls `make ci`: the model's tests, the bench, coverage and mutation checks at both levels, the partition's flow through placement, the early sign-off of both levels and the floorplan and scan checks.

| command | does |
|---|---|
| `make bench` | all bench runs on the RTL under `signoff` |
| `make cases` | regenerates `tests/cases` from the model |
| `make xtc_part-place` | partition: synthesis, floorplan, placement |
| `make xtc_part-abstract` | partition views for the top |
| `make xtc_top-place` | top: synthesis, floorplan, placement |
| `make xtc_part-check xtc_top-check` | floorplan and scan checks |
| `make xtc_part-early xtc_top-early` | early sign-off of constraints and taps |
| `make xtc_part-final xtc_part-eco xtc_part-views` | partition: clock tree, routing, GDS, the ECO on the routed database, and its routed views for the top |
| `make xtc_top-final xtc_top-eco` | top: clock tree, routing, GDS with the partitions merged, and the ECO on the routed database against sign-off's parasitics |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command at both levels and both workloads, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC for chip integration, in `build/handoff` |
| `make scan-shift-sim reset-sim bist-sim` | netlist simulations: every scan chain, four-state reset, memory BIST on all twelve SRAMs |
| `make flat-timing stagger` | timing across both levels in one session, and the shift-edge stagger figure |

`build/` holds every result and is never committed.
