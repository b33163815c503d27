Release runs
============

The runs after release 1.0: the shift workload's power counted with each partition's own shift figure, ``signoff run --release`` on the databases of rebuild R1, the kit's antenna deck made strict on R1's GDS, run A1 with a diode beside each gate that a partition input drives, and rebuild R2, one uninterrupted ``make signoff`` from a clean checkout. ``signoff`` is version 1.6d throughout.

Shift workload with the partitions' shift power
-----------------------------------------------

R1's top runs counted each partition with the 38.31 mW of the partition's functional run in both workloads (the power check's note: "each xtc_part counts with the 38.31 mW of its own run"). The partition's ``[[macro]]`` entry now names the report of the run whose power it counts, and the two top configurations give it different runs: ``signoff/xtc_top.toml`` the partition's functional run and ``signoff/xtc_top-shift.toml`` its shift run. The settings that both share moved to ``signoff/xtc_top.common.toml`` (commit 6bcbfdd). The floorplan check reads the power sources from that file, and passes on R1's routed top as before.

``signoff run signoff/xtc_top-shift.toml --only parasitics,power,ir,levels`` on R1's databases, 29 minutes at ``-j 4``:

.. code-block:: text

   PASS  power        7 of 7 items passed, 161 s
           note: each xtc_part counts with the 43.88 mW of its own run
   PASS  ir           2 of 2 items passed, 1762 s
   PASS  levels       1 of 1 items passed, 0 s
           xtc_part: build/signoff/xtc_part-shift/report.json says PASS
   figures: power_mw=225.19

   drop/VDD  0.69833 % (at most 0.8), 8.38 mV at u_part_2 (647.01, 2231.12)
   drop/VSS  0.63833 % (at most 0.8), 7.66 mV at u_part_0 (3807.52, 648.27)

The shift workload's power is 225.2 mW, where R1's shift run counted 202.9 mW, and its drop 0.698% on ``VDD`` and 0.638% on ``VSS``, within the top's 0.8%. T18, which had counted 43.88 mW a partition too, read 0.70% and 0.64% on the same layout. The chip's share of the drop stays 0.81% on ``VDD`` (*Yenisei-XTC integration*, section Static drop). The level check now judges the top's shift run against the partition's shift run.

Release bars on R1
------------------

``signoff run --release`` without ``--record``, each into a folder of its own:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - run time
   * - ``xtc_part``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, levels, faults
     - 1,303 s at ``-j 4``
   * - ``xtc_part-shift``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, levels, faults
     - about 21 minutes at ``-j 4``
   * - ``xtc_top``
     - no verdict: stopped after 18 checks had passed
     - 
   * - ``xtc_top-shift``
     - not run
     - 

The partition's release runs give its figures unchanged (setup +0.019 ns, hold +0.050 ns, 38.31 and 43.88 mW). At a release of over 10,000 cells ``signoff`` leaves out the kit's extra rules and does not check density, as both runs' DRC notes say.

The top's release run was started beside R2 in a memory group of 24 GB, so that it could not take memory from R2. Its DRC exceeded that and was killed (``klayout exited with -9`` at rule ``AFil.c``, 8.1 GB in DRC beside 8 GB in the command itself), so the check ended in ERROR, and the run was stopped. Before that, 18 checks had passed, among them lvs, parasitics, electrical, slack, corners and ir. A top release run needs the machine to itself, and its shift workload's run has not been made.

Strict antenna deck
-------------------

``signoff`` judges antennas with OpenROAD's check, which reads no antenna values for the partition's pins at the top, and the kit's antenna deck counts a net's driver even where only a higher metal joins it. The command's notes on closing give a stricter copy of the kit's deck, which counts only diodes, and allow an antenna ratio up to 220 against the rule's 200. That copy was run by hand on R1's GDS, on one thread:

.. list-table::
   :header-rows: 1

   * - layout
     - run time, memory
     - gates above 200
     - of which above 220
   * - partition, ``eco/6_final.gds``
     - 9 minutes, 3.2 GB
     - 1 (202.4)
     - 0
   * - top with the partitions merged, ``eco/6_final.gds``
     - 51 minutes, 14.8 GB
     - 61
     - 51

Each marker of the deck is a gate's polygon, two to a gate. The top's markers were mapped back to cells through the databases of both levels (the partitions' placements and orientations from the top's database):

.. code-block:: text

   ratio   partition  cell        master                 net (partition's port)
   787.0   u_part_1   input5325   sg13g2_buf_1           rin_head[2]
   710.8   u_part_1   input5309   sg13g2_buf_1           rin_data[93]
   695.3   u_part_1   input5327   sg13g2_buf_1           rin_head[4]
   671.7   u_part_1   input5317   sg13g2_buf_1           rin_head[0]
   642.9   u_part_3   input5191   sg13g2_buf_1           rin_data[101]
   ...     (51 gates above 220: 28 in partition 1, 23 in partition 3)
   225.2   u_part_3   input5322   sg13g2_buf_1           rin_head[14]
   214.1 to 202.7: six more input buffers of rin_data and rin_head in partitions 1 and 3
   202.4, 200.8, 200.3: two decap cells, a capture flop and an o21ai_1 of the top

Every gate above 220 is the input buffer (or its hold delay cell) of a ``rin_data`` or ``rin_head`` bit in partition 1 or 3. Those are the ring links from partition 0 to 1 and from 2 to 3, which cross only the 30 um channel between facing partitions. The top's flow puts a diode beside each partition input pin and beside each gate that a partition drives, but gives these links none, and the channel has no rows for one. The metal comes from the partition that drives the link: the worst gate reads a ratio of 381 on Metal3 and 397 on Metal4, and in the partition's database the driver of ``rout_head[2]``, a ``sg13g2_buf_2``, stands 630 um from the west pin and reaches it through 989 um of wire (``rout_data[5]``: 1,202 um). The receiving buffer stands 6 um inside the east pin. The partitions' own check sees the other end of that wire only as a pin. The links from partition 1 to 2 and from 3 to 0, which run through the top with diodes, show nothing above 200.

The standard-cell gates below 220 may stand, as the command's notes allow; the 51 above it are a fault of R1's layout that no check of ``signoff`` reads.

Run A1: a diode beside each gate that a partition input drives
--------------------------------------------------------------

A1 tries the fix in a build folder of its own, starting from R1's partition at its clock tree. A hook before the partition's global routing (``flow/xtc_part/antenna_cells.tcl``) puts an ``sg13g2_antennanp`` beside every gate that an input port drives, the clock port aside, and legalizes: 246 diodes, each at most 13.2 um from its gate. Any diode farther than 20 um would stop the flow. A diode on the net of a receiving buffer covers that buffer however long the wire in the driving partition is, and all four partitions are one layout, so the links from partition 0 to 1 and from 2 to 3 are covered without a change at the top. The change is commit a6ba96b on the branch ``antenna-diodes``, one hook of 57 lines and two lines of the partition's route settings, and is not on main.

The partition routed and repaired cleanly: 0 router violations and 0 antenna violations after its ECO, and 744,740 um2 of cells (R1: 743,400). Its sign-off run, ``signoff run signoff/xtc_part.toml`` without ``--record``, failed setup:

.. code-block:: text

   FAIL  slack        76 of 78 items passed, 1155 s
     fail setup/func/slow_1p08V_125C: -0.067996 ns (at least 0), coef_pins[78]$_DFF_P_/Q to
          g_lane[1].u_lane.ir_high[23]$_DFF_P_/D; 5 of 10314 endpoints miss, by 0.1171 ns in all
     fail setup/bist/slow_1p08V_125C: the same path
   FAIL  record       16 of 17 items passed
     fail excepted_endpoints: 624, recorded as 616 (within 0.02)
   SIGNOFF FAIL xtc_part (not signed off): 28 passed; failed: slack, record

Antenna, DRC, LVS, routing, electrical, the drop and hold (+0.053 ns) pass. The misses are lane paths from the coefficient registers, far from any port: they carry +0.019 ns in R1, and the new global route moved their wires. The ECO repairs against sign-off's extraction of the database before it, to a margin of 0.05 ns, and its own report after routing its 86 edits read +0.04 ns; sign-off's extraction of the result reads 0.11 ns less. A second round of the ECO against the extraction of the first is the next step. The record item would be renewed by a run with ``--record``.

Strict deck on A1's top
-----------------------

A1's top was built against A1's partition views by the committed top flow, unchanged, in A1's build folder: 1,311 diodes at the partitions' pins as in R1, and 0 router and 0 antenna violations after its ECO. Its sign-off runs were not made. The strict deck on its GDS before the ECO (``base/6_final.gds``, 54 minutes, 14.8 GB) finds no gate above 200 inside any partition: every ring-link buffer of R1's list is gone. It finds 58 gates of the top above 200, 40 of them above 220 and up to 875 (an ``sg13g2_nand3b_1``), among them 17 scan strip buffers and three buffers of ``ctl_req_data`` bits. Those are the top's own nets, which its ECO's antenna rounds treat; on R1's GDS after the ECO only four of the top's gates stood above 200.

On the GDS after the ECO (``eco/6_final.gds``, 59 minutes, 14.5 GB) the deck finds 11 gates above 200 and none above 220, the highest at 206.1 (the top's ``partition_output_22519``, an ``sg13g2_buf_4`` on ``ctl_rsp_data[75]``); eight of the others are decap cells, one a hold delay cell, and one lies inside a capture SRAM's layout. With A1 the whole L meets the ratio of 220 that the command's notes allow, against 51 gates above it in R1. A1 still needs its partition's setup closed, a second partition ECO against the extraction of the first being the next step, and then both levels' sign-off runs.

Rebuild R2
----------

R2 is ``make signoff`` in a clean clone of commit 6bcbfdd with ``build/`` linked to an empty folder, started at 22:24 and left to run to its end. The release runs, the strict deck and run A1 shared the machine with it for most of that time. Stage times:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - partition: synthesis to GDS
     - 29 min (22:24 to 22:53)
   * - partition: ECO and the four views
     - 38 min (to 23:31)
   * - partition: both sign-off runs at ``-j 4``, beside the top's flow
     - 3,102 s and 3,128 s; SIGNOFF PASS for both, 29 checks each
   * - top: synthesis to global route
     - 15 min (to 23:46)
   * - top: detailed route on 8 threads
     - 75 min (to 01:01; 11,323 violations after the first pass, as in R1, and 0 at the end)
   * - top: GDS, extraction and ECO
     - 29 min (to 01:30)
   * - top: sign-off run at ``-j 8``
     - 4,389 s; ``SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, rebuilt, faults, record``
   * - top, shift workload: sign-off run at ``-j 8``
     - 4,584 s; ``SIGNOFF PASS xtc_top-shift: 30 passed; not applicable: frozen, rebuilt, faults, record``
   * - the project's own checks
     - 17 min (04:00 to 04:17); all pass but the routed partition's floorplan check

Every database that was compared has R1's SHA-256: the partition's base and ECO databases (``7ae6dda05a4ccec7...``, ``4311929b90e25f85...``), its ECO netlist and its four views, the final netlists that both levels' sign-off runs wrote (``c19eff33317929a1...``, ``7cd63502dd972ba9...``) and the top's ECO database (``c48c10a70ce9d3ca...``). So R1's figures hold for R2, and R2's runs recorded them again: ``runs/signoff.csv`` changed only in the top's shift-workload power, from 202.897 to 225.192 mW, now that each partition counts with its shift run (``each xtc_part counts with the 43.88 mW of its own run``; level check: ``build/signoff/xtc_part-shift/report.json says PASS``). The shift workload's drop is 0.69833% on ``VDD`` (8.38 mV at ``u_part_2``) and 0.63833% on ``VSS`` (7.66 mV at ``u_part_0``).

The project's own checks then ran inside the same command, in 17 minutes:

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
     - BIST PASS: 13 runs, each failing SRAM's bit found exactly
   * - ``make xtc_part-check-routed``
     - FAIL utilization: 53.2% (cells 743,400 um2, macros 300,205 um2, allowed 45 to 53%); every other item passes. Listed in the pending list.
   * - ``make xtc_top-check-routed``
     - every item passes: 52.2% placed and 52.6% expected final over the L
   * - ``make test-description``
     - 82 chains of 311 to 339 flops and 12 SRAMs; the committed description came out unchanged
   * - ``make scan-shift-sim``
     - SCAN PASS: all 82 chains shift their own pattern with the description's lengths

The four verdicts close the command's run: ``xtc_part PASS``, ``xtc_part-shift PASS``, ``xtc_top PASS``, ``xtc_top-shift PASS``. Because one own check failed, ``make signoff`` ended with ``Error 1`` at 04:17, 5 h 53 min after it started, as the Makefile makes it end whenever a check or a verdict fails. The clean clone's only change was ``runs/signoff.csv``, which is committed.
