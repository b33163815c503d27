Rebuild R7
==========

R7 rebuilds both levels from an empty build folder with antenna diodes at the boundaries that the flow's own antenna check cannot see: beside every gate behind a partition input port, and beside the SRAM inputs. It ran with ``signoff`` 1.6d and the thread counts of the Makefile, its stages started by their make targets one at a time. The top was laid out against the final partition's views, and its ECO, like the partition's, became two rounds. Both levels have their sign-off runs in both workloads, and the strict deck ran on the final GDS of each.

Cause
-----

The kit's antenna deck, changed so that a diode or a driver protects a gate only at the layers whose metal already joins it, was run on R6's final top GDS (the partitions and SRAMs merged in). It finds 57 nets above the ratio of 200. The worst are the gates behind the ring inputs of partitions 1 and 3, whose nets come from the facing partition across the channel:

.. code-block:: text

   u_part_1/rin_data[120] (net rin_data[376]): 1182 on Metal4, against 200
   u_part_1/rin_data[91]  (net rin_data[347]): 1041 on Metal4
   u_part_3/rin_data[120] (net rin_data[120]): 1022 on Metal4
   u_part_1/rin_head[3]   (net rin_head[35]):   889 on Metal4

The top places a diode beside every partition input pin that its own cells drive, but the channel between facing partitions has no rows, so those links had none, and the partition's own check never sees the wire beyond its pin. The SRAMs' LEFs give their inputs antenna values that leave out the SRAM's internal wiring, which takes up to 41% of the ratio, so the flow's repair can leave an SRAM input over the limit.

The deck was also run on R7's partition GDS before the ECO (``base/6_final.gds``, 14 minutes on 4 threads, 3.2 GB). It finds 15 gates at or above 200, up to 622; OpenROAD's ``check_antennas`` on the same database reports 14 of them, and the ECO's antenna rounds repair those, so the partition's own nets are not the fault.

Fix
---

``flow/common/eco_diodes.tcl`` is a hook of the ECO (``flow/common/eco.tcl``), which now takes a list of hooks. After the ECO's timing edits it places an ``sg13g2_antennanp`` on the pin of each target and legalizes it with every other cell held, and the ECO then routes the diode's net again:

- partition: every gate that an input port drives, ``clk`` aside, within 30 um of the gate;
- both levels: every SRAM input that a logic cell drives, clock and tied pins aside, within 80 um (partition, behind the 40 um halo) or 50 um (top) of the pin. The partition's ``A_ADDR``, ``A_MEN``, ``A_WEN`` and ``A_REN`` are left out, because its least setup slack in R5 (+0.0011 ns) was on an address path and the diodes come after the timing repair.

A diode farther off than its reach stops the flow (``FLW-0960``). On R7's placed partition, by hand with every reach set to 200 um, the farthest stood 25.7 um from its gate and 70.5 um from its SRAM pin.

The first ECO round then read -0.0468 ns of setup at sign-off, so the partition's ECO became two rounds (variants ``eco1`` and ``eco``). The second repairs timing against sign-off's extraction of the first, places no diode and skips ``repair_design``, whose fanout count takes the diodes beside the SRAM inputs as loads.

Partition
---------

.. code-block:: text

   eco1  [INFO FLW-0959] 265 diodes beside gates behind input ports, at most 26.7 um off; 282 beside SRAM inputs, at most 70.6 um off
   eco1  [INFO FLW-0991] 600 cells added, moved or resized
   eco1  [INFO ANT-0002] Found 0 net violations.
   eco1  worst slack max 0.04
   eco   worst slack max -0.05      (read against the extraction of eco1)
   eco   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   eco   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco   [INFO FLW-0991] 3 cells added, moved or resized
   eco   worst slack max 0.07

Sign-off of the first round (``make signoff-part signoff-part-shift``):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.046823 ns (at least 0), coef_pins[37]$_DFF_P_/Q to
        g_lane[0].u_lane.ir_low[22]$_DFF_P_/D; 1 of 10316 endpoints miss
   SIGNOFF FAIL xtc_part and xtc_part-shift: only the slack check fails; hold +0.037 ns fast

The register ``coef_pins[37]`` (``sg13g2_sdfrbpq_1``) drives 150 fF of wire, 631 um on Metal4, with 0.95 ns of slew; that wire is the same in the routed database before the ECO. The first round's timer read the path as met, and its diodes and rerouted nets took the path below zero.

Sign-off of the second round, the partition's final database (``make signoff-part signoff-part-shift``, ``-j 4`` each, with ``--record``):

.. code-block:: text

   SIGNOFF PASS xtc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS xtc_part-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - R5
     - R7
   * - setup, slow corner, func and bist
     - +0.0011 ns
     - +0.0760 ns
   * - setup, slow corner, shift and capture
     - +4.382 ns
     - +4.368 ns
   * - setup, fast corner, func and bist
     - +2.012 ns
     - +2.004 ns
   * - hold, fast corner
     - +0.058 ns
     - +0.051 ns func, bist and capture; +0.059 ns shift
   * - hold, slow corner
     - +0.243 ns
     - +0.246 ns
   * - drop, functional workload, ``VDD`` and ``VSS``
     - 0.234% and 0.094%
     - 0.234% and 0.094%
   * - drop, shift workload, ``VDD``
     - 0.116%
     - 0.117%
   * - power, func and shift
     - 55.06 mW and 43.53 mW
     - 55.07 mW and 43.54 mW
   * - cells
     - 744,637 um2
     - 747,600 um2
   * - antennas (the command's check), DRC, LVS, routing
     - pass
     - pass

The strict deck on the final partition GDS (``eco/6_final.gds``, 18 minutes on one thread, 3.0 GB) finds two gates at or above 200 and none above the 220 that the sign-off command's notes allow:

.. code-block:: text

   Ant.b_Metal2  202.7  inside SRAM A, 5.6 um from its A_DIN[58] pin
   Ant.b_Metal3  201.0  coef_pins[51]$_DFF_P_ (sg13g2_sdfrbpq_2)

The routed partition holds 747,600 um2 of cells, 53.4% of its core, against the floorplan check's 53.0% (R5: 53.2%), because of the 547 diodes and the second round.


Top
---

The top was built from synthesis against the final partition's views (``make signoff-top-flow``) beside the partition's sign-off runs. Its global routing placed the same 1,311 diodes beside the partitions' pins as R6 and removed none. Detailed routing took 55 minutes on 8 threads and ended with 0 violations; the flow's antenna check then found 45 nets, which the ECO repairs.

First round (variant ``eco1``, the former ECO, against sign-off's extraction of the routed top):

.. code-block:: text

   worst slack max 0.03, min -0.09       (start, extracted wires)
   [INFO RSZ-0038] Inserted 77 buffers in 146 nets.
   [INFO RSZ-0032] Inserted 225 hold buffers.
   [INFO FLW-0979] 385 drivers near their load limit sized up
   [INFO FLW-0987] 105 drivers of macro inputs sized up on the extracted wires
   [INFO FLW-0959] 0 diodes beside gates behind input ports, at most 0.0 um off; 356 beside SRAM inputs, at most 34.0 um off
   [INFO FLW-0991] 1178 cells added, moved or resized
   [INFO GRT-0015] Inserted 115 diodes.  (antenna rounds, then 3 more)
   [INFO ANT-0002] Found 0 net violations.

Its sign-off (``make signoff-top``, ``-j 8``) failed two checks, everything else passing but the exception check's open path count:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst place17189/A 2.846 ns (at most 2.507), _31669_/Y 2.845 ns
   fail hold/capture/fast_1p32V_m40C: -0.002827 ns (at least 0),
        u_entry_stages.g_stage[2].u_stage.out_data[119]$_DFFE_PP_/Q to u_part_0/rin_data[119]

``_31669_`` is an ``sg13g2_nand4_1``, which has no larger drive, 408 um from its load, and ``repair_design`` had left it. The hold path's driver ``place19950`` was one of the 385 drivers that the round sized up for its load after its hold repair; the round's own last reading, -0.31 ns of hold, was taken on estimated wires for every net it had touched, while OpenROAD with sign-off's extraction of the same database reads the path at -0.003 ns.

The strict deck on this GDS (69 minutes on one thread, 10.6 GB) finds none of R6's 57 nets, and one gate above 220:

.. code-block:: text

   Ant.b_Metal3  316.5  partition_output_22810/A (sg13g2_buf_4), net ctl_rsp_data[117] from u_part_1
   Ant.b_Metal2  202.7  inside partition 0's SRAM A, as in the partition's own GDS
   Ant.b_Metal3  201.0  partition 0's coef_pins[51], as in the partition's own GDS
   Ant.b_Metal2  200.2  wire24592/A (sg13g2_buf_4)
   Ant.b_Metal3  200.1  _17341_ (sg13g2_o21ai_1)

The top's own wire on ``ctl_rsp_data[117]`` is 13 um of Metal2, 12 um of Metal3 and 5 um of Metal4, so the area is the partition's wire behind its output pin, which reaches the pin on the lower layers away from the partition's driver. The top's diode ``xtc_diode_455`` stands 4 um from the gate but does not count at Metal3.

Second round (variant ``eco``, ``flow/xtc_top.mk``), against sign-off's extraction of the first (``build/signoff/xtc_top.extract1``), with no ``repair_design`` and no diode; its hooks ``flow/common/eco_slew.tcl`` and ``flow/common/eco_gate_area.tcl``:

.. code-block:: text

   worst slack max 0.01, min -0.00       (start, extracted wires)
   setup: u_entry_stages.g_stage[0].u_stage.out_data[116] 0.009 to 0.273 ns (1 cell resized, 1 pin swap)
   [INFO RSZ-0032] Inserted 3 hold buffers.                (hold to the 0.1 ns margin)
   [INFO FLW-0968] _31669_/Y: xtc_slew_buf_0 beside it, 8.6 um off; 2.845 ns before ...
   [INFO FLW-0969] 17 drivers over 2.0 ns: 0 sized up, 17 buffered
   [INFO FLW-0976] partition_output_22810/A: sg13g2_buf_4 to sg13g2_buf_8 for its gate area
   [INFO FLW-0991] 65 cells added, moved or resized
   [INFO ANT-0002] Found 0 net violations.
   worst slack max 0.09, min 0.02

The round's pin swap is one of the ECO's open faults (integration notes, section Sign-off status): the swapped inputs keep their old wires. LVS passes, since the inputs are interchangeable.

Sign-off of the second round, the top's final database (``make signoff-top``, then ``make signoff-top-shift``, ``-j 8`` each, with ``--record``):

.. code-block:: text

   SIGNOFF OPEN xtc_top (not signed off): 29 passed; open: exceptions; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN xtc_top-shift (not signed off): 29 passed; open: exceptions; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - R6
     - R7
   * - setup, slow corner, func and bist
     - +0.174 ns
     - +0.322 ns
   * - setup, slow corner, shift and capture
     - +0.681 ns
     - +0.551 ns
   * - setup, fast corner, func and bist
     - +2.684 ns
     - +2.707 ns
   * - hold, fast corner
     - +0.074 ns func and bist, +0.088 ns capture, +0.096 ns shift
     - +0.091 ns func and bist, +0.074 ns capture, +0.094 ns shift
   * - hold, slow corner
     - +0.221 ns
     - +0.227 ns
   * - slew, load and fanout
     - 37 of 37 items
     - 37 of 37 items
   * - drop, functional workload, ``VDD`` and ``VSS``
     - 0.662% and 0.649%
     - 0.661% and 0.653%, at partition 0
   * - drop, shift workload, ``VDD`` and ``VSS``
     - 0.600% and 0.528%
     - 0.549% and 0.531%
   * - power, func and shift
     - 270.7 mW and 224.0 mW
     - 271.1 mW and 224.1 mW
   * - cells
     - 727,707 um2
     - 729,169 um2
   * - antennas (the command's check), DRC, LVS, routing
     - pass
     - pass

The strict deck on the final top GDS (``eco/6_final.gds``, 69 minutes on one thread, 10.6 GB) finds four gates at or above 200 and none above 220:

.. code-block:: text

   Ant.b_Metal2  202.7  inside partition 0's SRAM A, as in the partition's own GDS
   Ant.b_Metal3  201.0  partition 0's coef_pins[51], as in the partition's own GDS
   Ant.b_Metal2  200.2  wire24592/A (sg13g2_buf_4)
   Ant.b_Metal3  200.1  _17341_ (sg13g2_o21ai_1)

Project checks on the final netlists and the parasitics of the functional sign-off run, by their make targets beside the sign-off runs:

.. code-block:: text

   flat timing, slow: setup +0.076 ns func and bist, +0.256 ns shift and capture; hold +0.231 ns (+0.236 shift and capture)
   flat timing, fast: setup +2.707 ns func and bist, +6.967 ns shift and capture; hold +0.056 ns func, bist and capture, +0.086 ns shift
   flat timing case: PASS
   stagger figure: 23.5% (limit 25%) at both corners
   RESET PASS 20 control outputs known in all 4 cycles of reset and 48 cycles after it
   BIST PASS 13 runs, bist_fail exactly the injected SRAM's bit and the status reply as described in each
   SCAN PASS 82 chains shift their own scan_in pattern with the lengths of the test description
   xtc_top-check-routed: floorplan checks passed (52.2% placed, 52.6% expected final)
   xtc_part-check-routed: FAIL utilization: 53.4% (allowed 45 to 53%), every other item passes

Not run on R7
-------------

- ``signoff run --release`` at either level.
- The strict deck is run by hand and is no check of the project's; its two gates inside the partition at 201.0 and 202.7 and the top's at 200.1 and 200.2 stand as measured, under the 220 that the sign-off command's notes allow.
