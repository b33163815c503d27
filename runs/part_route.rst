Partition, clock tree and routing
=================================

Runs P3 to P5 took the partition from placement to a routed database. Timing figures are the flow's own, at the slow corner with 5% OCV, estimated parasitics before routing, hold at the fast corner with a 0.05 ns margin in repair.

Run P3: first clock tree
------------------------

P3 built a tree on P2's placement with the flow's defaults for the kit (buffers every 100 um, clusters of 8 sinks at most 50 um across):

::

   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 3369
   [INFO CTS-0102]  Path depth 12 - 13
      2.12         network latency g_set[1].u_set.g_entry[7].value[29]$_DFF_P_/CLK
             2.63 network latency g_lane[0].u_lane.ii_high[6]$_DFF_P_/CLK

The clock gates' branches hung 1.3 ns earlier than the ungated registers. Setup after the tree was -0.85 ns on the one-cycle finalize, which the RTL change of the next run removed. Buffers every 200 um and clusters up to 100 um across made the tree 7 to 8 deep, with 1.70 to 1.93 ns of latency at the registers in P5.

Run P4: new RTL and pins
------------------------

P4 rebuilt the partition from the RTL in which lane 0 starts each line from y (finalize +2.77 ns after synthesis, against +0.37 ns), with every pin on a 3.36 um pitch. Setup was met after placement and after the tree, -0.10 ns at global routing, with no overflow. Detailed routing was stopped when the SRAM wrapper changed (finding R15).

Run P5
------

P5 rebuilt the partition with the SRAM enables held low in shift. Global routing left no overflow (Metal2 50%, Metal3 51%, Metal4 21%, Metal5 19%) and no antenna violation after five rounds of repair, with -0.02 ns of setup. Detailed routing went from 2,501 violations to 0 in six iterations and 42 minutes on 8 threads. The repair of antennas after it then stopped the run:

::

   [INFO DPL-0034] Detailed placement failed on the following 6 instances:
   [INFO DPL-0035]  ANTENNA_74
   [ERROR DPL-0036] Detailed placement failed.

Decaps and fill take every free site before detailed routing, so no row had room for a diode. Antennas are now repaired at global routing only and checked after routing, and detailed routing was run again.

The second detailed routing again ended with 0 violations, after 44 minutes. Global routing's antenna repair had left no violation, but the check after detailed routing found 6 nets over the ratio (``ANT-0002 Found 6 net violations``), which now stand without a later repair. The flow then filled, extracted parasitics and wrote the GDS and the routed views (LEF, and Liberty for each corner in a session of its own, with the tree's latency).

.. figure:: ../doc/figures/xtc_part_routed.png

   Partition after routing (run P5): SRAM A and SRAM B on the west half of the south and north edges, the ring pins on the short edges, the control pins on the north edge; the blue rows to the east hold only decaps and fill.

The project's floorplan check on the routed database:

::

   FAIL utilization: 53.1% (cells 741211 um2, macros 300205 um2, allowed 45 to 53%)
   PASS scan chain lengths: 311 to 312 flops, spread 0.3%

The expected final cell area of 740,000 um2 that sized the core came out at 741,211 um2, so the partition is 0.1 point over its 53%. The outline is derived again from this measured area at RTL freeze.

Run P6
------

P6 rebuilt the partition from the floorplan with five changes read from P5's sign-off run: each SRAM's capture registers are moved to its data pins after global placement (``FLW-0933 128 SRAM capture registers moved``), the ring and control outputs are sized for 0.1 pF, the SRAM outputs carry ``set_max_capacitance 0.064``, repair sees 0.25 ns of hold margin at the SRAM clock pins and a setup margin of 0.1 ns, and a second antenna repair at global routing works to 30% under the limit. Detailed routing ended with 0 violations. The whole sign-off run (all four modes, three corners) gave:

::

   OPEN  antenna      14 nets break an antenna rule: _00006_ on Metal4 ... (ratio 406.21, at most 200.00)
   OPEN  electrical   u_out_beat.g_word[2].u_gate.u_cell/GATE 2.708 ns (at most 2.507)
   OPEN  slack        setup/func/slow: -0.3377 ns, coef_pins[46]$_DFF_P_/Q to g_lane[1].u_lane.ir_high[23]$_DFF_P_/D
                      hold/func/fast: -0.028832 ns, u_mbist.bist_addr[2] to u_sram_a A_BIST_ADDR[2]
   SIGNOFF FAIL xtc_part (not signed off): 25 passed; failed: record; open: antenna, slack, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - P5
     - P6
   * - setup, slow corner (ns)
     - -0.11
     - -0.34
   * - hold, slow / fast (ns)
     - -0.15 / -0.08
     - +0.19 / -0.03
   * - SRAM output load, worst (fF)
     - 81.8
     - 16.9
   * - clock-gate enable slew (ns)
     - 2.78
     - 2.71
   * - antenna nets
     - 6
     - 14
   * - utilization
     - 53.1%
     - 53.1% (cells 742,329 um2)
   * - IR drop, functional workload
     - 0.13%
     - 0.13%
   * - power (mW)
     - 37.8
     - 38.3

Shift mode passes at every corner (setup +4.46 ns, hold +0.04 ns at the fast corner), as does capture apart from the one BIST address hold path. The capture registers at the SRAM pins fixed the load and moved the setup miss onto their long wires to the lanes. The run's figures are recorded in runs/signoff.csv (``--record``). The partition's own views of P6 give ``rout_data[80]`` 2.62 ns from ``clk`` into 0.13 pF at the slow corner, against 3.05 ns in P5.

The ECO stage
-------------

``flow/common/eco.tcl`` repairs the routed database in a flow variant of its own (``make xtc_part-eco``): the fill and decaps leave the rows, repair_design, setup and hold repair run against extracted parasitics with only new cells free to move, the touched nets are routed again, antennas are repaired with every routed cell held, and the decaps return where they stood during routing. A first trial on P6 with the flow's own SPEF added 39 cells and 15 diodes and ended with 0 router violations and 0 antenna violations, then stopped on a script edit made while it ran. A second trial with the sign-off run's SPEF of each corner (setup -0.34 ns, hold -0.13 ns with the flow's SRAM margin) added 72 cells and was stopped with the session, in its antenna routing pass. Neither trial has a signed-off database.

Runs E1 to E3
~~~~~~~~~~~~~

E1 ran the stage on P6 with the sign-off SPEF of each corner. Repair added 9 buffers and resized 13 cells for slew and setup (worst setup +0.072 ns afterwards), and 50 hold buffers for the SRAM inputs (worst hold -0.127 ns before, at ``A_DIN[3]`` of SRAM B with the flow's 0.25 ns of SRAM margin). Detailed routing came down to one violation in four iterations and kept it for 60 more:

::

   violation type: Short
   	srcs: net:net20686 net:VSS
   	bbox = (936.4950, 492.0950) - (936.6950, 492.3850) on Layer Metal1

The stage had held every cell that existed before it in place during legalization, the resized ones too, and a resized cell keeps its origin, so a larger one overlapped its neighbour's supply pins, which no router can clear. Resized cells now move with the new ones, and a placement check runs before routing.

E2 then routed with 0 violations in four iterations, repaired antennas with 23 diodes and routed again to 0 violations, with one antenna net left. Its fill step stopped:

::

   [INFO FLW-0992] 88685 decaps and fill restored, 177 left out for new cells
   [INFO DPL-0001] Placed 236722 filler instances.
   [WARNING DPL-0005] Overlap check failed (236530).
   [ERROR DPL-0033] detailed placement checks failed.

The placer's ``filler_placement`` does not see the restored decaps and fill and filled every row a second time. The stage now restores the spacers and fills only the sites that were covered before the edits and are free after them; on P6 with one cell moved by 20 sites as a bad input, it restored all but the one spacer under the cell and filled the 5 freed sites, and the placement check passed. Antenna repair now runs up to three rounds.

E3 is the stage with both fixes. Both routing passes ended with 0 violations, the second antenna round left 0 nets, 88,684 decaps and fill cells went back (178 left out for new cells) and 220 fill cells took the sites that the edits freed. The flow read setup +0.07 ns and hold +0.05 ns at the end. Its sign-off run is described below. The top of run T10 still carries P6, against whose views it was routed.

The whole sign-off run of E3 (``--record``, into its own folder) passes lock, design, size, structure, placement, equivalence, bench, crossings, grid, parasitics, corners, LVS, routing, power, constraints, exceptions, clocks, SDC, macros, coverage, IR drop, RTL and all 24 gate simulations. Antennas, slew and load, and slack have no miss left, and the run marks them failed only because the pending rows of P6's misses still stood when it read them; those rows are gone. Slack at sign-off:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
   * - func, bist
     - +0.019
     - +0.206
     - +2.003
     - +0.050
   * - shift, capture
     - +4.432
     - +0.206
     - +6.256
     - +0.050

Its DRC (862 rules) and mutants passed too, the mutants with four survivors that the verification document lists. The run's verdict is SIGNOFF FAIL on the three stale pending rows alone. Cells take 743,400 um2, 53.2% of the core with the SRAMs, and static drop is 0.126% on VDD in the functional workload. The shift workload was run on P6 (``xtc_part-shift``, ``--only power,ir``): 43.8 mW and 0.094% of static drop on VDD, 0.088% on VSS.

Run E4: E3 rebuilt
------------------

E4 is E3 rebuilt on a new machine from a clean checkout (``make xtc_part-views``, 8 threads for the flow, 4 for the ECO). It repeats E3 exactly: 72 cells added, moved or resized, 88,684 decaps and fill restored with 178 left out, 220 fill cells in the freed sites, setup +0.07 ns and hold +0.05 ns in the flow, and the same slack at sign-off as the table above. Its whole sign-off run, with the pending list now free of partition rows, is the partition's first full pass:

::

   PASS  drc          3 of 3 items passed, 2647 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xtc_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Power is 38.31 mW and the static drop 1.51 mV (0.126%). Of the mutants, 28 of 30 were caught over all modules and 17 of 20 in control logic, with five survivors that the verification document explains. The run took 44 minutes on 6 threads.
