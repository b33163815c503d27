Rebuild R7
==========

R7 rebuilds both levels from an empty build folder with antenna diodes at the boundaries that the flow's own antenna check cannot see: beside every gate behind a partition input port, and beside the SRAM inputs. It ran with ``signoff`` 1.6d and the thread counts of the Makefile, its stages started by their make targets one at a time. At the time of this record the partition is complete with both sign-off runs, and the top's flow is still running; the top has no sign-off run and no strict-deck figure of R7.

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

The top was started against the final partition's views (``make signoff-top-flow``) beside the partition's sign-off runs. Its global routing placed the same 1,311 diodes beside the partitions' pins as R6 and removed none, and ended with 0 antenna violations in the flow's check. Its detailed routing was still running when the record was written, so it has no ECO, no diodes at the capture SRAMs, no GDS and no sign-off run. R6's top, signed off against R5's partition, is the last top with figures; the committed flow no longer builds that pair.

Not run on R7
-------------

- The top's sign-off runs in both workloads, and the strict deck on the merged top GDS, which is what shows whether the ring links and the capture SRAM inputs are covered.
- The project's own checks on R7's netlists: flat timing, stagger, reset, BIST and scan shift simulations, and the routed top's floorplan check.
