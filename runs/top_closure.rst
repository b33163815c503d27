Top, closure
============

Run T14 takes the top flow of T13 (scan nets buffered through the strip, no TopVia2 arrays of a strap under its rail's north bus) through detailed routing, its ECO and sign-off, with four changes that run T12's sign-off and flat timing called for. The partition is run E4, unchanged, timed through its routed views. The flow is at commit a2e5f6a.

SRAM read-data load in the partition
------------------------------------

The partition's configuration held ``A_DOUT`` of both SRAMs to the SDC's 64 fF instead of the Liberty's limit, on the reading that the Liberty wrote a value in farads. The kit's copy of the Liberty, which sign-off reads, writes the limit in picofarads, and the timer takes it as 64 fF. The flow platform's copy writes ``"6.4e-14"``, which the flow's timer takes as no load at all:

.. code-block:: text

   kit (libs.ref), all three corners:       max_capacitance  : 0.064 ;
   flow platform, all three corners:        max_capacitance  : "6.4e-14" ;

   flow platform copy, report_check_types -max_capacitance -violators:
   Pin u_sram_a.g_512x64.u_macro/A_DOUT[52] ^
   max capacitance    0.00
   capacitance        0.02
   Slack             -0.02 (VIOLATED)

The entry was removed, so sign-off holds the pins to the Liberty's 64 fF. The SDC's 64 fF stays, because the flow's repair would otherwise work to a limit of 0. On E4 with sign-off's slow parasitics the worst loads are 18.4 fF (``u_sram_a``, ``A_DOUT[52]``) and 17.7 fF (``u_sram_b``, ``A_DOUT[4]``). Both partition configurations were run again with ``--record``, and both pass (29 checks each). The comment above the SDC line in the partition's boundary constraints still gives the old reading. It is left until the next change that rebuilds the partition, because any edit of those constraints restarts the partition's flow from its floorplan.

Functional paths between shift groups
-------------------------------------

In T12's sign-off the only shift misses were functional paths from one group's clock into another group's flop, 4 ns apart: -0.444 ns from partition 3 into the exit stage, and read flat, -0.739 ns there, -0.352 ns on the control responses and -0.133 ns on the links from partition 0 to 1 and 2 to 3. The last are registered at both pins already, so no RTL register could meet them. In shift every scan flop loads SCD, so these D inputs are never sampled. The shift constraints now give exactly these paths one scan period more for setup and keep their hold check at the default edge (specification, section Clocks, resets and modes). The scan shift simulation forces the partitions' ring and control ports with a pattern of their own while every chain must shift exactly.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - T12 database, sign-off timing script, shift, slow corner
     - setup -0.444 ns
     - setup +0.791 ns, hold +0.718 ns
   * - T12 with E4, flat timing, shift, slow corner, links
     - down to -0.739 ns
     - every link met (+19.3 ns and more); the scan chain heads still at -2.186 ns
   * - scan shift simulation, T12 with E4
     - 82 chains
     - 82 chains with the ports forced; with ``+sample_d`` (partition 0's ``scan_en`` held low) its 16 chains break and 66 pass

The flow's own constraints still carry the default relation on these paths, so T14's ECO spent its setup repair on them (``-0.444`` at ``u_exit.u_exit_stage.out_data[13]``). The same exception belongs in the flow's constraints. That file is read at the floorplan, so the change waits for the next top run.

Group 4's clock mux
-------------------

On T12's and T13's databases the legalizer after the tree put both trunks' last buffers 180 um from group 4's mux, at (1968.0, 2657.3) against (2066.9, 2740.5), and the floorplan check failed on the routed database. The hook after the tree now moves the mux to its trunk ends, legalizes it, and fixes all three (``FLW-0996 clock mux 4 fixed beside its 2 trunk ends``).

Hold margin of the top's ECO
----------------------------

T12's fast hold was -0.027 ns at the top and -0.058 ns flat on the same paths (entry stage into partition 0, control requests), since the partition's view gives its inputs a slightly easier hold requirement than its netlist does. The top's ECO now repairs hold to 0.1 ns instead of 0.05 ns.

Place, tree and routing
-----------------------

The placed database is T13's. The tree's repair ended at -0.29 ns of setup and +0.05 ns of hold (flow constraints, T13 -0.35 ns), and global routing had no overflow (Metal2 20.7%, Metal3 16.5%). Detailed routing took 1 h 44 min on 8 threads beside the partition's sign-off runs (T12: 76 min) and ended with 0 violations (11,490 after the first pass, T12 12,435).

.. code-block:: text

   ECO, with sign-off's extracted parasitics of the routed database
   worst slack max -0.44
   worst slack min -0.12
   [INFO RSZ-0038] Inserted 44 buffers in 87 nets.
   [INFO RSZ-0046] Found 508 endpoints with hold violations.
       final |       0 |     310 |            0 |    +0.1% |   0.065 |   0.000 | u_part_0/rin_data[110]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0991] 443 cells added, moved or resized
   worst slack max -0.37
   worst slack min 0.07

Sign-off
--------

``signoff run signoff/xtc_top.toml --record`` on T14 after its ECO, with the partition's views of E4. Worst slack in ns over every endpoint:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - func, bist
     - -0.096 (1 endpoint)
     - +2.492
     - +0.197
     - +0.050
   * - shift, capture
     - +0.608
     - +6.880
     - +0.197
     - +0.050

T12 read -0.444 ns in shift and -0.027 ns of fast hold. The one setup miss is ``u_bist.state[1]`` into capture SRAM 3's ``A_ADDR[2]``, behind two sg13g2_buf_1 wire buffers. The electrical check fails on 9 input pins of capture SRAMs 1 to 3, with up to 1.018 ns of slew against the Liberty's 0.5952 ns, and on 5 ``scan_out`` ports that the last flop of their chain drives with no buffer between. The scan nets into partition 0 that failed in T12 (6.31 ns and 939 fF) are clean.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 9 pins over; worst u_capture.g_sram[3].u_sram.g_512x32.u_macro/A_BIST_ADDR[3] 1.018 ns (at most 0.5952)
   fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[68], scan_out[69], scan_out[71], scan_out[72], scan_out[73]

Before the ECO, the same SRAM pins were driven by sg13g2_buf_2 placement buffers and read 0.60 ns. The ECO's slew repair put sg13g2_buf_1 wire buffers at the worst of them. The scan ports were left on their flop's net by the placement's repair, which put the functional loads behind a buffer instead (``load_slew21703`` on ``scan_out[72]``). Both need a flow change and a new top run.

The same sign-off run finds no DRC marker on the whole L (T12: 3,418 TopVia2 markers under the north VSS bars), passes LVS and the mutants, and reads a static drop of 0.70% on VDD and 0.64% on VSS in the functional workload:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 4382 s
   PASS  lvs          11 of 11 items passed, 4804 s
   FAIL  drc          3 of 4 items passed, 5545 s
           fail pending/*: nothing fails under the pending row xtc_top:drc: remove the row

Not finished at this landing: the routing check and the level check of the same sign-off run, and the shift-workload configuration of the top.

The routing check of this run was stopped during its second tile size, so its verdict was not reached. Its first size (37 um) reported 4 markers in the west strip and 3 in the east one, all Metal Spacing on Metal2 or Metal3 with one net as their only source. The first of them was checked alone afterwards, on the same database, with the check's own script and a 40 um box around it:

.. list-table::
   :header-rows: 1

   * - grid of the router's checker
     - markers at net21049, (2326.56, 2519.37)
   * - the check's 37 um tiles, wires read back from its DEF
     - 1
   * - the check's 37 um tiles, the database's own wires
     - 1
   * - the database's own grid, wires read back from the DEF
     - 0
   * - the check's 46.3 um tiles
     - 0

The marker covers the 0.13 um of a Metal2 wire between the pads of a Via2_YX and a Via1_XY of the same net, which the wire joins. It follows the checker's tile grid, not the layout, and the check drops every marker that its next tile size does not show again. The run was stopped before it reached that step.

Project checks on E4 and T14
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check, routed database
     - every item passes, the clock muxes included; L utilization 52.2% (52.6% expected final), 728,291 um2 of cells, channels 29.8 um
   * - flat timing, slow corner
     - func and bist setup -0.096 ns on 6 endpoints (capture SRAM 3's address, ``tout_ready`` into the tone output's port stage); shift +1.336 ns, capture +1.336 ns; hold +0.150 ns in every mode
   * - flat timing, fast corner
     - setup met in every mode; hold +0.050 ns func and bist, +0.019 ns shift and capture; every link met
   * - stagger
     - 23.4% at both corners (limit 25%)
   * - scan shift simulation
     - 82 chains, 311 to 312 flops in the partitions and 339 in the top, with the partitions' ring and control ports forced
   * - memory BIST simulation
     - 13 runs pass, 5,345 cycles each
   * - reset simulation
     - 20 control outputs known

The flat runs were first made with the kit's standard-cell Liberty (revision 0.1.4 in ``libs.ref``), while the flow and both sign-off runs use the flow platform's copy (0.1.3). With the kit's copy the partition's lane paths read about 4% slower, and flat func setup was -0.312 ns on 96 endpoints (``g_lane[1].u_lane.half_multiply`` to ``ir_high[23]`` in each partition, +0.019 ns in the partition's sign-off). The flat and stagger scripts now read the platform's copy, as sign-off does. The difference between the two revisions is not resolved by this project and is listed as a weakness in the README.

Run T15
-------

T15 takes three changes that T14's sign-off called for through placement, the tree and global routing, in a build of its own from T14's synthesis. It is not routed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - T14 finding
     - change
   * - the flow's constraints time the functional paths between shift groups at 4 ns, so the ECO chased them (-0.444 ns)
     - the flow's constraints give them the shift constraints' extra period
   * - ``exceptions``: 2 of 18 matched no path, the ``-through`` form at pins that end the paths where the partitions are macros
     - ``-to`` the partitions' pins where they are macros, ``-through`` in flat timing
   * - ``port_buffers``: 5 ``scan_out`` ports on their last flop's net
     - every top chain's tail gets an sg13g2_buf_4 of its own at its ``scan_out`` port when stitched (a first try held the buffers from repair, and the placement's repair then stopped: ``RSZ-3006 Failed to insert buffer before loads for net u_status.error_replies[9]``)

A slew limit on the capture SRAMs' input pins in the flow's constraints was tried as well and dropped, because ``set_max_transition`` takes no pins (``STA-0100 unsupported object type Pin``). The capture SRAM slew and the one func setup miss behind it are left to the ECO stage.

.. list-table::
   :header-rows: 1

   * - figure
     - T14
     - T15
   * - placed cell area, L utilization (expected final)
     - 626,166 um2, 51.6% (52.0%)
     - 620,240 um2, 51.6% (51.9%)
   * - placement check, flow constraints, setup
     - +0.186 ns
     - +0.662 ns
   * - after the tree, flow constraints, setup and hold
     - -0.29 ns, +0.05 ns (1,103 hold buffers)
     - +0.13 ns, +0.05 ns (914 hold buffers)
   * - global route overflow
     - 0
     - 0
   * - early sign-off, exceptions
     - (2 matched no path in the full run)
     - 3 of 3 items pass, every exception matches
   * - floorplan check, placed
     - every item passes
     - every item passes; ``scan_out[64]`` to ``[81]`` each behind its own buffer

Routing and ECO of T15
----------------------

T15 was routed from its global route with the flow at commit b137c0a. Detailed routing took 2 h 20 min on 8 threads beside other runs and ended with 0 violations after 29 iterations (11,323 after the first). The base database was extracted by sign-off and put through the ECO.

T14's slew misses at the capture SRAMs came from the ECO itself. Its repairs read sign-off's parasitics for the nets that exist and no wire at all for the nets that they make (``EST-0027 no estimated parasitics. Using wire load models``), so ``repair_design`` left sg13g2_buf_1 cells about 400 um from the SRAM pins that they drive (``wire24730`` at x = 2725.9 um for a pin at x = 3136.4 um). The ECO now sources a hook after its legalization. For the top it estimates every wire from the placement and sizes up the driver of each capture SRAM input whose slew is over 0.35 ns, a margin that covers the estimate: on T14's database the estimate read 0.706 ns where sign-off read 1.018 ns at the same pin. The sized cells are legalized with the other edits and their nets routed again. The partition's ECO does not use the hook.

The first T15 ECO was stopped after 15 minutes. The hook's slew variable had taken the name of the ECO's table of unchanged cells, so its legalization held no cell (37,177 cells in the legalizer's summary, against 395 in the first one) and every net would have been routed again. The ECO was run again with the name changed.

On T15 the hook sized 133 drivers of capture SRAM inputs (``wire24203`` to ``wire24207`` and ``wire24220``, ``wire24221`` from sg13g2_buf_1 to sg13g2_buf_4, estimated 0.70 to 0.22 ns), and the ECO changed 517 cells in all (T14: 443). It reached +0.18 ns of setup on the flow's estimate and left 2 antenna nets after its three rounds of diodes.

Sign-off of T15
---------------

``signoff run signoff/xtc_top.toml --record`` on T15 after its ECO, with the partition's views of E4. Worst slack in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - func, bist
     - +0.192
     - +2.651
     - +0.224
     - +0.088
   * - shift
     - +0.222
     - +6.742
     - +0.224
     - +0.099
   * - capture
     - +0.222
     - +6.742
     - +0.224
     - +0.088

Setup and hold are met in every mode at every corner (T14: -0.096 ns of func setup into capture SRAM 3), the capture SRAM inputs are within their slew limit, and every exception matches a path (T14: 2 of 18 matched none). Two classes fail:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 2 nets break an antenna rule: top_rst_n on Metal2 at u_tone_output.beat_sent$_DFF_PN0_/RESET_B (ratio 217.42, at most 200.00), scan_strip_21704_net on Metal2 at scan_strip_21705/A (ratio 316.66, at most 200.00)
   OPEN  electrical   21 of 37 items passed
           fail capacitance/func/slow_1p08V_125C: 11 pins over; worst wire24274/X 401.6 fF (at most 300), wire24263/X 395.9 fF (at most 300)
           fail slew/func/slow_1p08V_125C: 3 pins over; worst xtc_diode_178/A 2.584 ns (at most 2.507), xtc_diode_211/A 2.558 ns (at most 2.507)

Every pin over its limit is on a wire buffer of the ECO, sg13g2_buf_1 or sg13g2_buf_2 on a long net, for the same reason as T14's slew misses: the ECO's repair saw no wire on the nets that it made. The hook now also sizes every new cell of the ECO whose estimated output slew is over 0.35 ns. On T15's database alone it sizes 76 of them (``wire24274`` from sg13g2_buf_1 to sg13g2_buf_4, 1.726 to 0.334 ns estimated); it has not been run through an ECO yet. Both antenna nets got a diode in the second and third rounds (``ANTENNA_195`` and ``ANTENNA_198`` on ``top_rst_n``, ``ANTENNA_197`` and ``ANTENNA_199`` on the scan net) and still break the rule, so more rounds of the same repair would not mend them.

T15's sign-off run also passes DRC (0 markers, the kit's extra rules left out as before), LVS, the mutants and the static drop in the functional workload (0.70% on VDD and 0.64% on VSS). Its routing and level checks had not finished at this landing, nor had the static drop of the shift workload (its power passes, 7 of 7).

Run T16
-------

T16 is the ECO of T15's routed database again, with the hook's step for the ECO's own cells, in a flow variant of its own (``eco2``) at commit 70f17bc. The hook sized 133 SRAM drivers and 78 new cells, the ECO changed 517 cells, and its antenna repair ended with no violation after two rounds (85, then 4). Only the checks that T15 failed were run on it:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   OPEN  electrical   33 of 37 items passed
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst place20036/X 305.6 fF (at most 300), output6585/X 303.4 fF (at most 300)
   figures: period_ns=8.4918 setup_slack_ns=0.19105 hold_slack_ns=0.086753

The three pins are placement and port buffers that predate the ECO, whose loads grew past the limit when their nets were routed again. The hook now first gives one size more to every driver at 270 fF or more on the extracted wires. On T16's database alone that step sizes 197 drivers, these three among them; it has not been run through an ECO.

Run T17
-------

T17 is the ECO of T15's routed database with the hook complete, at commit 8fd7190: before its slew steps, the hook now gives one size more to every driver at 270 fF or more on the extracted wires. It sized 299 drivers for their load (``place20036``, ``output6585`` and ``place20180`` among them, sg13g2_buf_1 to sg13g2_buf_2), 133 drivers of capture SRAM inputs and 78 of the ECO's own cells, and the ECO changed 812 cells in all. The first antenna check after routing found 99 violations; the diode rounds left 3, then 2, then 1, ``top_rst_n`` at ``u_tone_output.beat_sent$_DFF_PN0_/RESET_B`` again.

The diode that the repair puts beside such a pin does not help when the router joins it to the net only on Metal3: the check then reads no diffusion on Metal2 and holds the pin to the plain limit of 200 there (T15's report: "Required ratio: 200.00 (Cumulative area)" on Metal2 against 141,384 on Metal3). From T17 on, a pin that still fails after the diode rounds gets more gate area on its net: a smaller buffer is sized to sg13g2_buf_8 (0.725 um2 of gate against 0.181 to 0.315 um2), and any other pin gets an sg13g2_buf_8 of its own beside it, on which the long wire then ends. ``u_tone_output.beat_sent`` got ``xtc_antenna_buf_0`` and passed, but routing ``top_rst_n`` again broke the rule at another of its pins. A run of the parasitics, electrical and antenna checks on T17 gave:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 158 s
           fail nets: 1 nets break an antenna rule: top_rst_n on Metal2 at place18964/A (ratio 220.74, at most 200.00)
   FAIL  electrical   37 of 38 items passed, 421 s
           fail pending/*: nothing fails under the pending row xtc_top:electrical: remove the row

Load and slew pass everywhere: the step for drivers near their limit cleared T16's three pins, and no new pin came over. The gate-area round now repeats up to four times, checking the whole design each time.

Run T18
-------

T18 is the same ECO of T15's routed database at commit 950887e, with the gate-area round repeated. Everything up to the antenna repair came out as in T17 (812 cells changed, 99 violations, then 3, 2 and 1 after the diode rounds). The first gate-area round gave ``u_tone_output.beat_sent$_DFF_PN0_/RESET_B`` the buffer ``xtc_antenna_buf_0``; the second sized ``place18964`` from sg13g2_buf_4 to sg13g2_buf_8; the third check found no violation. The ECO's own timing read +0.18 ns of setup and -0.12 ns of hold with both corners in one session, as T15's ECO did before a sign-off that read +0.088 ns of fast hold.

The first sign-off run of T18 was stopped after 23 minutes: it failed the antenna and electrical checks only because both now passed under the rows that the pending list still held for them ("nothing fails under the pending row xtc_top:antenna: remove the row"). The rows of T15 were taken out of the list and the run started again. That run died 39 minutes in: the machine ran out of memory with both workloads' runs, a clean rebuild and a stricter antenna deck beside each other, and the kernel killed the run's own process (``Out of memory: Killed process 23178 (python3) ... anon-rss:9074524kB``) and then a DRC process of 10 GB. The clean rebuild and the antenna deck were stopped, and the run was started a third time. At 11:53 the shift workload's DRC held 13.4 GB and grew while the top's DRC and LVS were still to come, so the shift workload's run was stopped too, with these checks passed and its DRC, LVS, routing, static drop on VSS, mutants and levels not run:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 432 s
   PASS  placement    3 of 3 items passed, 878 s
   PASS  power        7 of 7 items passed, 1535 s
   PASS  grid         7 of 7 items passed, 1676 s
   PASS  parasitics   3 of 3 items passed, 1859 s
   PASS  electrical   37 of 37 items passed, 1876 s
   PASS  slack        78 of 78 items passed, 1899 s
   PASS  corners      18 of 18 items passed, 1915 s

Its drop solve on VDD had finished: "Worstcase IR drop: 8.38e-03 V, Percentage drop: 0.70 %" at 225 mW. Lock, design, size, equiv, structure, crossings, bench and coverage passed as well.

The third run of the top's configuration:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 366 s
   PASS  electrical   37 of 37 items passed, 917 s
   PASS  slack        78 of 78 items passed, 1412 s
   PASS  exceptions   3 of 3 items passed, 1693 s
   PASS  drc          3 of 3 items passed, 4625 s
   FAIL  rtl          5 of 6 items passed, 4649 s
           fail registers: 192 of 6097 registers' next states differ from the RTL: u_decoder.row[1][0], u_decoder.row[1][10], u_decoder.row[1][11], u_decoder.row[1][12], u_decoder.row[1][13] and 187 more
           note: 32 registers of the final netlist have no partner: u_decoder.row[0][32], u_decoder.row[0][33], u_decoder.row[0][34], u_decoder.row[0][35], u_decoder.row[0][36] and 27 more
   PASS  lvs          11 of 11 items passed, 4682 s
   PASS  mutants      2 of 2 items passed, 4788 s

Lock, design, size, equiv, bench, structure, crossings, coverage, placement, gatesim, parasitics, power, corners, grid, clocks, constrained, sdc and macros passed too. The worst slack of each mode, read from the run's setup and hold reports:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - func, bist
     - +0.170
     - +2.651
     - +0.221
     - +0.052
   * - shift
     - +0.246
     - +6.750
     - +0.221
     - +0.099
   * - capture
     - +0.246
     - +6.750
     - +0.221
     - +0.052

The static drop is 0.70% on VDD and 0.64% on VSS at 225 mW. The rtl check had passed on the same netlist in the second run (1811 s). Its points.txt lists 160 registers ``u_control_bus.ctl_req_data[n]`` as unmatched, and its abc.aig has 236,963 bytes where the passing runs wrote 240,750. Run alone on the same netlist (``--only rtl``), the check passed again in 111 s. The row in the pending list names it as a fault of the tool's: the same inputs gave both verdicts.

The routing check's first tile size (37 um) reported 13 markers in the west strip and 4 in the east one, Metal spacing markers at the same places as T15's first size (for example ``partition_output_22718_net`` at (1290.62, 769.17) on Metal2 and Metal4). The check keeps only the markers that every size shows. At its second size (46.3 um) the west strip reported 9 markers, none with the box of a first-size marker, so none of the west strip's markers stands; the east strip's 5 markers at that size share no box with its 4 of the first size either. The run ended:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 6328 s
   PASS  routing      6 of 6 items passed, 9754 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL xtc_top (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, faults, record

T18 against T15: fast hold fell from +0.088 to +0.052 ns, within the 0.1 ns that the ECO repairs to; func setup from +0.192 to +0.170 ns. Flat timing of E4 with T18 passes in every mode at both corners (setup +0.019 ns func and bist, +1.451 ns shift and capture at the slow corner; hold +0.221 ns slow and +0.035 ns fast), with every link between the partitions and the top's stages among the reported paths. The stagger figure is 23.4% at both corners, the scan shift simulation passes through all 82 chains, the BIST simulation finds a stuck bit in each of the twelve SRAMs exactly (13 runs of 5,345 cycles), and the reset simulation has all 20 control outputs known. The floorplan check passes every item on the routed database, with 52.2% utilization (52.6% expected final) and channels of 29.8 um.

A clean rebuild
---------------

``make signoff`` was started at 08:40 in a clean clone at commit 8fd7190 with an empty build folder, at a lower priority than the runs above; the clone took 950887e before its partition ECO began. The partition's synthesis, floorplan, placement, tree and routing took 71 minutes, and the routed database came out bit for bit as E4's (``6_final.odb``, ``6_final.def`` and ``6_final.v`` have the same SHA-256; the GDS differs in its time stamps only). The run was stopped at 11:38, in the partition's ECO, to free memory for T18's sign-off. From the stage times of E4, T15 and T18, the whole command takes about ten hours on this machine: 1.2 h for the partition to GDS, 1.5 h for its ECO, 4.5 h for the top to its ECO (3.6 h of it detailed routing beside other runs) and 2.5 h for the top's sign-off, whose routing check runs its tiles one after another. That is longer than a working session here, so no clean run of ``make signoff`` has finished yet.

The shift workload's run of T18
-------------------------------

A run of the shift workload's configuration on T18 alone, at ``-j 4``, passed lock, design, size, equiv, structure, bench, crossings, grid, electrical (37 of 37), slack (78 of 78) and corners (18 of 18) within 2,722 s, and was in the routing check's first tile size when the machine stopped, which ended every run. Its DRC, LVS, drop solve on VSS, routing, mutants and levels did not run, so the shift workload of T18 has no verdict. At ``-j 4`` the routing check's router took all four job slots, and DRC, LVS, the drop solves and the mutants waited behind it: at that width a top run takes about 3.5 to 4 hours. A run of the top's own configuration, started beside it, was a few minutes in.

Before the stop, the clean clone of commit 0ff1a0f had taken the partition through its ECO (77 minutes beside that run) and its views. The ECO's ``6_final.odb``, ``6_final.def`` and ``6_final.v`` had the SHA-256 of E4's, and the four views (``xtc_part.lef`` and the slow, typical and fast Liberty) were byte for byte those that T18 had been signed off against.

Rebuild R1 on a new machine
---------------------------

The machine was replaced after that stop, and its build folder and logs were lost with it, T18's databases among them. ``make signoff`` was started at 16:42 at commit 841b890 with ``build/`` empty, which makes R1 a run from a clean checkout. Stage times, with nothing else on the machine but a CI run in the first nine minutes:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - partition: synthesis to GDS
     - 35 min (16:42 to 17:17)
   * - partition: ECO and the four views
     - 38 min (17:17 to 17:55)
   * - partition: both sign-off runs, side by side at ``-j 4``, beside the top's flow
     - 37 min (2,198 s and 2,191 s)
   * - top: synthesis, floorplan, placement, tree and global route
     - 13 min (17:55 to 18:08)

Both of the partition's runs ended in SIGNOFF PASS (``SIGNOFF PASS xtc_part: 29 passed``, ``SIGNOFF PASS xtc_part-shift: 29 passed``), and the 15 figures that each wrote with ``--record`` left ``runs/signoff.csv`` unchanged, so every recorded figure of E4 came out again: setup +0.019 ns (func and bist) and +4.432 ns (shift and capture) at the slow corner, hold +0.206 ns slow and +0.050 ns fast, utilization 53.16%, 47,048 placed cells, a drop of 0.126% in the functional workload and 0.094% in the shift one. The rebuilt databases' SHA-256, for the next rebuild to compare with:

.. code-block:: text

   build/xtc_part/results/ihp-sg13g2/xtc_part/base/6_final.odb  7ae6dda05a4ccec7...
   build/xtc_part/results/ihp-sg13g2/xtc_part/eco/6_final.odb   4311929b90e25f85...
   build/xtc_part/results/ihp-sg13g2/xtc_part/eco/6_final.v     eb2d5cd333d8c81e...
   build/xtc_part/views/xtc_part.lef                            1149ed12b3992476...
   build/xtc_part/views/xtc_part_slow.lib                       24acab086ce63fc6...
   build/xtc_part/views/xtc_part_typ.lib                        59e3ca4befe51214...
   build/xtc_part/views/xtc_part_fast.lib                       9b22653635a799c6...
   build/signoff/xtc_part/layout/final.v                        c19eff33317929a1...

The top's flow against these views took 1 h 36 min: synthesis to global route 13 minutes, detailed routing 56 minutes on 8 threads (18:08 to 19:05; 11,323 violations after the first pass, as in T15, and 0 at the end), the GDS merge and the extraction for the ECO 4 minutes, and the ECO 22 minutes (19:09 to 19:31; 0 violations after its routing, 0 antenna violations). The whole chain to the top's ECO took 2 h 49 min, where the stage times of runs that shared the machine had given about 7 hours.

The top's sign-off run started at 19:31 at ``-j 8`` with the rtl row taken out of the pending list. Its final netlist (``layout/final.v``) has T18's SHA-256, ``7cd63502dd972ba9...``, so R1 rebuilt T18 gate for gate, and the floorplan check on the routed database found T18's 720,208 um2 of cells. The run ended in 4,304 s:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 296 s
   PASS  electrical   37 of 37 items passed, 299 s
   PASS  slack        78 of 78 items passed, 302 s
   PASS  lvs          11 of 11 items passed, 1487 s
   PASS  ir           2 of 2 items passed, 1699 s
   PASS  rtl          6 of 6 items passed, 1999 s
   PASS  mutants      2 of 2 items passed, 2024 s
   PASS  drc          3 of 3 items passed, 2252 s
   PASS  routing      6 of 6 items passed, 4304 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The check ``rtl``, which had given both verdicts on this netlist in T18, passed inside the whole run, so the pending row that named it a fault of the tool's was removed. Every timing figure is T18's: setup +0.170 ns (func, bist) and +0.246 ns (shift, capture) at the slow corner, +2.651 and +6.750 ns at the fast one; hold +0.221 ns slow, +0.052 ns fast (func, bist, capture) and +0.099 ns fast (shift). Mutants 27 of 30 and 20 of 20, DRC 0, LVS pass, antennas 0 nets, router violations 0.

One recorded figure moved: the top's power is 202.9 mW where T18 recorded 225.2 mW, and the static drop 0.615% on VDD (7.38 mV) and 0.570% on VSS (6.83 mV) where T18 read 0.70% and 0.64%. The power check's note gives the cause: "each xtc_part counts with the 38.31 mW of its own run". The difference, 22.3 mW, is four times the gap between the partition's functional figure (38.31 mW) and its shift figure (43.88 mW), so T18's run counted each partition with the shift workload's power. T18's build folder is lost, so that reading of it could not be checked.

The ``make signoff`` command was stopped once the top's run had started, so that the shift workload's run could take 8 cores where the Makefile had given it 4 (at 4 the routing check holds every slot, and DRC, LVS and the drop solves wait behind it). The Makefile was changed at commit 112a65d, and ``make signoff-top-shift`` started that run at 20:43, as soon as the top's ended. It ended in 4,340 s:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 2111 s
   PASS  rtl          6 of 6 items passed, 2214 s
   PASS  mutants      2 of 2 items passed, 2329 s
   PASS  ir           2 of 2 items passed, 2791 s
   PASS  drc          3 of 3 items passed, 2816 s
   PASS  routing      6 of 6 items passed, 4340 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS xtc_top-shift: 30 passed; not applicable: frozen, rebuilt, faults, record

With it all four configurations of R1 are signed off. The shift workload's power is 202.9 mW and its drop 0.614% on ``VDD`` (7.36 mV) and 0.570% on ``VSS`` (6.83 mV). As in the functional run, the power check's note reads "each xtc_part counts with the 38.31 mW of its own run", the partition's functional figure; its shift run gives 43.88 mW. T18's runs, which counted 43.88 mW, read 0.70% on ``VDD`` on the same layout, so the shift workload's drop with the partitions' own shift power stays within the 0.8% limit; the configuration does not yet name that figure, which is listed as open in the README.

The project's own checks ran on R1's final netlists and on the parasitics of its sign-off runs, beside the shift workload's run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - PASS in every mode at both corners: setup +0.019 ns (func, bist) and +1.451 ns (shift, capture) at the slow corner, +2.431 and +7.522 ns at the fast one; hold +0.221 ns slow, +0.035 ns fast (func, bist) and +0.053 ns fast (shift, capture)
   * - ``make stagger``
     - 23.4% at both corners (6,102 of 26,034 scan flops in the busiest 2 ns window), PASS
   * - ``make reset-sim``
     - RESET PASS: 20 of 20 control outputs known in all 4 cycles of reset and 48 after it
   * - ``make bist-sim``
     - BIST PASS: 13 runs of 5,345 cycles, each failing SRAM's bit found exactly
   * - ``make test-description``
     - 82 chains of 311 to 339 flops and 12 SRAMs; the committed description came out unchanged
   * - ``make scan-shift-sim``
     - SCAN PASS: all 82 chains shift their own pattern with the description's lengths, and no flop samples the D inputs that the shift constraints cut
   * - ``make xtc_top-check-routed``
     - every item passes: 52.2% placed and 52.6% expected final over the L, channels 29.76 and 29.82 um, 507 pins as listed, chains of 339 flops against 312
   * - ``make xtc_part-check-routed``
     - FAIL utilization: 53.2% (cells 743,400 um2, macros 300,205 um2, allowed 45 to 53%); every other item passes (chains of 311 to 312 flops, pin sides, SRAM edges and halos, layers). Listed in the pending list.
