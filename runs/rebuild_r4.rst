Rebuild R4
==========

R4 lays out the top again with its supply grid feeding each arm from both ends and the L at release 1.0's notch. The partition is R3's: its databases, GDS and views were not rebuilt, and its sign-off runs of R3 stand. R4 ran in R3's build folder with ``signoff`` 1.6d, the make targets of ``make signoff`` for the top started one at a time, and the thread counts of the Makefile.

Cause
-----

R3's functional run read 0.871% on ``VDD`` at partition 2's supply pins against the top's 0.8%, and 0.784% on ``VSS`` at partition 0's. Both partitions sit at the far end of an arm that was fed from one end only. The west arm's north-south straps began 5 um over partition 2's south edge and took all their current from the north buses, 1.7 to 3.3 mm away, and the south arm's east-west straps took theirs from the west taps, 3 to 3.8 mm from partition 0.

Trials on a copy of R3's routed database, with R3's per-instance power and OpenROAD's drop analysis as the sign-off command sets it up:

.. list-table::
   :header-rows: 1

   * - grid
     - ``VDD``
     - ``VSS``
     - worst
   * - R3 as routed (sign-off run)
     - 0.871%
     - 0.784%
     - partition 2 (``VDD``), partition 0 (``VSS``)
   * - north-south straps joined at their south end
     - 0.82%
     - 0.81%
     - partition 0, which then shared the west taps with partition 2
   * - the join and three taps a rail on the east edge
     - 0.50%
     - 0.41%
     - partition 2

Fix
---

``scripts/floorplan_top.py`` runs the north-south straps down into the corner square. Those of ``VDD``, the rail of the highest east-west strap that reaches the west edge (centred at y = 1391.04 um), end on that strap, and those of ``VSS`` end 5 um short of it and reach the ``VSS`` strap below through their TopMetal1 straps. Three taps a rail on the east edge, spread over the straps that reach it, feed the south arm's straps from their east end, so each rail has eight taps (commit 144ce06). The script also places the frozen L of release 1.0 (arms of 2468.16 and 2468.34 um of core) where it had derived the notch from the synthesized area, which had moved it one site east in R3.

The top's flow (``make xtc_top-eco`` against the partition's routed views, as ``make signoff-top-flow`` runs it) first synthesized the top again, since its synthesis reads the partition views and R3's top had been synthesized against the views of the partition's first ECO. That run was stopped at detailed routing once the trials showed that the join alone was not enough. Started again at the content of 144ce06, it built the top from its floorplan through its ECO in 75 minutes. Global routing had no overflow, and detailed routing ended with no violation.

The first sign-off run of this ECO failed ``electrical`` in every mode at the slow corner on one pin, and was stopped:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output6578/X 315.6 fF (at most 300)

``output6578`` is the ``sg13g2_buf_1`` that drives ``tout_data[1]`` over 1 mm to the west edge. Its wire read 198 fF on the extracted database before the ECO and 259 fF after it, because the ECO routes again the nets of the cells that its placement moves. The ECO sized up drivers from 270 fF on the extracted wires; it now does so from 240 fF, and its settings are part of its stage's input stamp (commit 02e9807). ``make xtc_top-eco`` then ran the ECO again on the same routed database. It sized up 397 drivers near their load limit, where the first ECO had sized 261.

Results
-------

``make signoff-top`` at 02e9807 (the pending list without the drop and notch rows), 74 minutes at ``-j 8``:

.. code-block:: text

   SIGNOFF OPEN xtc_top (not signed off): 29 passed; open: exceptions; not applicable: frozen, rebuilt, faults, record

   ir    static, with ideal supplies: VDD at the 8 points of power.sources; VSS at the 8 points of power.sources
         VDD 0.50% (5.95 mV at u_part_2), VSS 0.41% (4.87 mV at u_part_2)

.. list-table::
   :header-rows: 1

   * - figure (sign-off, functional workload)
     - R3
     - R4
   * - drop on ``VDD``
     - 0.871%
     - 0.496%
   * - drop on ``VSS``
     - 0.784%
     - 0.41%
   * - setup, slow corner, func and bist
     - +0.262 ns
     - +0.129 ns
   * - setup, slow corner, shift and capture
     - +0.313 ns
     - +0.667 ns
   * - hold, fast corner
     - +0.046 ns
     - +0.075 ns (func, bist), +0.087 ns (shift, capture)
   * - power
     - 270.7 mW
     - 270.6 mW
   * - cells
     - 725,987 um2
     - 727,578 um2
   * - notch corner on the die
     - (2489.28, 2491.02)
     - (2488.32, 2491.02), as release 1.0

The top's shift-workload run (``make signoff-top-shift``) started after the functional run and was cut off with the machine about 45 minutes in, after its ``drc`` item had passed; its build folder was lost with it, so R4 has no shift verdict.

The project's own checks ran on R4's final netlists and on the parasitics of its functional sign-off run:

.. code-block:: text

   flat timing case: PASS
   flat timing func slow: PASS       setup 0.024   hold 0.224
   flat timing func fast: PASS       setup 2.687   hold 0.071
   flat timing shift slow: PASS      setup 0.407   hold 0.232
   flat timing shift fast: PASS      setup 7.001   hold 0.087
   flat timing capture fast: PASS    setup 7.001   hold 0.071
   stagger figure: 23.5% (limit 25%)
   RESET PASS 20 control outputs known in all 4 cycles of reset and 48 cycles after it
   BIST PASS 13 runs, bist_fail exactly the injected SRAM's bit and the status reply as described in each
   SCAN PASS 82 chains shift their own scan_in pattern with the lengths of the test description
   floorplan checks passed (routed top; taps: VDD 8 and VSS 8 TopMetal2 pins, each a power source)

The pin list written from R4's routed top equals release 1.0's apart from its generator line. The test description was written again from R4's netlists, with the top's chains in a new order. The floorplan check's two changed items were each seen to fail once on a bad input: the taps with the east taps left out of the sources, and the supply layer with the join placed 41 um higher than the straps reach.

Not run on R4
-------------

- The partition's runs, whose databases are R3's and unchanged. Its floorplan check still fails its utilization at 53.2%.
- The kit's antenna deck made strict, and ``signoff run --release``.
- A ``make signoff`` from an empty build folder. R4 reused R3's partition and top synthesis results, and the top's ECO ran twice by make, as above.
