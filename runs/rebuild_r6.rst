Rebuild R6
==========

R6 lays out the top again with five taps a rail, three on the west edge and two on the north edge, as the requirements give the block's supply. The partition is R5's: its databases, GDS and views were not rebuilt, since none of their inputs changed, and its sign-off runs of R5 stand. R6 ran in R5's build folder with ``signoff`` 1.6d, the make targets of ``make signoff`` for the top started one at a time (``make signoff-top-flow``, ``make signoff-top``, ``make signoff-top-shift``), and the thread counts of the Makefile. The project's own checks ran by their make targets beside the top's sign-off runs.

Cause
-----

R4 and R5 fed the south arm's straps from three taps a rail on the east edge as well, where the chip provides no supply, and their IR-drop check counted those taps as power sources. The floorplan check's ``taps`` item had been widened to the plan's own count on three edges. Held to the requirement again, it fails on R5's routed top:

.. code-block:: text

   FAIL taps: VDD 8 and VSS 8 TopMetal2 pins, against five a rail on the west and north edges, each a power source of signoff/xtc_top.common.toml

Trials on a copy of R5's routed top with its TopMetal2 grid and taps redrawn, with R5's per-instance power (each partition at 55.06 mW) and OpenROAD's drop analysis as the sign-off command sets it up:

.. list-table::
   :header-rows: 1

   * - grid
     - ``VDD``
     - ``VSS``
     - worst
   * - R5 as routed, eight taps a rail (sign-off run: 0.4955%)
     - 0.496%
     - not run
     - partition 2
   * - five taps a rail, R5's straps
     - 0.820%
     - 0.805%
     - partition 0
   * - five taps, east-west straps from the west edge over the whole south arm
     - 0.897%
     - 0.875%
     - partition 0
   * - five taps, TopMetal1 spines at the west edge
     - 0.710%
     - 0.708%
     - partition 0
   * - five taps, spines, 26 um straps
     - 0.664%
     - 0.667%
     - partition 0

With R5's straps, the cells beside the west taps already read 0.32 to 0.36%, before any current had crossed the arm: each tap sits on one 24 um strap, which hands its current to the other straps of its rail only through the 5 um TopMetal1 straps every 75.6 um. Running the east-west straps over the whole south arm from the west edge, over the corner of the west arm too, made partition 0 worse, because the straps above partitions 0 and 1 reach them only through the TopMetal1 straps of the inner strip, while partition 2 then drew on the west taps too. With the spines the cells of the corner square within 200 um of the west edge read up to 0.20%, and the rest of the drop is the length of the south arm.

Fix
---

``scripts/floorplan_top.py`` places three taps a rail on the west edge and two on the north edge, and no tap on the east edge. ``flow/xtc_top/supply.tcl`` widens each rail's westmost TopMetal1 strap in the corner square, at x = 23.68 um (``VDD``) and 61.48 um (``VSS``), to a 28 um spine over the strap's own length, so that the TopVia2 arrays join every east-west strap of its rail to it. The TopMetal2 straps are 26 um wide, 69% of the layer where both rails run. Both top configurations take the five taps a rail as their power sources, and the floorplan check's ``taps`` item holds five pins a rail, each on the west or north edge and each a power source (commit f2c9833). The trial shift workload, with R5's shift power, read 0.627% on ``VDD`` with the spines and 24 um straps.

The top's flow started again at its floorplan, since its synthesis inputs were unchanged.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - from
     - to
   * - top, floorplan to its routed database (``make signoff-top-flow``)
     - 13:57
     - 15:00
   * - top ECO and GDS merge
     - 15:01
     - 15:27
   * - ``xtc_top`` sign-off, ``-j 8``
     - 15:27
     - 16:42
   * - ``xtc_top-shift`` sign-off, ``-j 8``
     - 16:44
     - 17:59

Global routing had no overflow (Metal2 20.6%, Metal3 16.6%), and detailed routing took 47 minutes and ended with no violation. The ECO added, moved or resized 949 cells against the extracted parasitics of the routed top, and its own routing ended with no violation and no antenna.

Results
-------

.. code-block:: text

   SIGNOFF OPEN xtc_top (not signed off): 29 passed; open: exceptions; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN xtc_top-shift (not signed off): 29 passed; open: exceptions; not applicable: frozen, rebuilt, faults, record

   exceptions  fail 2 of 18 exceptions match no path in any mode: set_multicycle_path at constraints/xtc_top/shift.sdc:29,
               set_multicycle_path at constraints/xtc_top/shift.sdc:30
   ir (func)   static, with ideal supplies: VDD at the 5 points of power.sources; VSS at the 5 points of power.sources
               pass 0.66183 % (at most 0.8), 7.94 mV at u_part_0 (3807.52, 648.27)
               pass 0.64942 % (at most 0.8), 7.79 mV at u_part_0 (3807.52, 648.27)
   ir (shift)  pass 0.60017 % (at most 0.8), 7.2 mV at clkbuf_2_2_0_u_tone_input.g_slot[1].g_beat[2].entry_clock (2776.08, 2397.03)
               pass 0.52833 % (at most 0.8), 6.34 mV at u_part_0 (3807.52, 648.27)

.. list-table::
   :header-rows: 1

   * - figure (``xtc_top`` sign-off)
     - R5
     - R6
   * - setup, slow corner, func and bist
     - +0.129 ns
     - +0.174 ns
   * - setup, slow corner, shift and capture
     - +0.667 ns
     - +0.681 ns
   * - setup, fast corner, func and bist
     - +2.688 ns
     - +2.684 ns
   * - hold, fast corner
     - +0.075 ns func and bist, +0.087 ns shift and capture
     - +0.074 ns func and bist, +0.088 ns capture, +0.096 ns shift
   * - hold, slow corner
     - +0.223 ns
     - +0.221 ns
   * - drop, functional workload, ``VDD`` and ``VSS``
     - 0.496% and 0.406%, eight taps a rail
     - 0.662% and 0.649%, five taps a rail
   * - drop, shift workload, ``VDD`` and ``VSS``
     - 0.398% and 0.328%
     - 0.600% and 0.528%
   * - power, func and shift
     - 270.6 mW and 223.9 mW
     - 270.7 mW and 224.0 mW
   * - cells
     - 727,578 um2
     - 727,707 um2
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.1%, 98.4%
     - 99.1%, 98.4%

The final top database has the digest ``116a9d68...``.

Project checks
--------------

The project's own checks ran by their make targets on R6's final netlists and the parasitics of its functional top run, beside the top's sign-off runs:

.. code-block:: text

   flat timing case: PASS
   flat timing func slow: PASS       setup 0.024   hold 0.221
   flat timing func fast: PASS       setup 2.681   hold 0.071
   flat timing shift slow: PASS      setup 0.496   hold 0.232
   flat timing shift fast: PASS      setup 7.019   hold 0.087
   flat timing capture fast: PASS    setup 7.019   hold 0.071
   stagger figure: 23.5% (limit 25%), both corners
   RESET PASS 20 control outputs known in all 4 cycles of reset and 48 cycles after it
   BIST PASS 13 runs, bist_fail exactly the injected SRAM's bit and the status reply as described in each
   SCAN PASS 82 chains shift their own scan_in pattern with the lengths of the test description, and no flop
             samples the D inputs that the shift constraints cut
   PASS taps: VDD 5 and VSS 5 TopMetal2 pins, against five a rail on the west and north edges, each a power
              source of signoff/xtc_top.common.toml
   floorplan checks passed (routed top)
   FAIL utilization: 53.2% (cells 744637 um2, macros 300205 um2, allowed 45 to 53%)   (routed partition, R5's database)

The test description written from R6's netlists differs from R5's only in the top netlist's digest: the chains and their lengths are the same.

A clean clone at commit c8f3575 passed ``.ci/run`` with an empty HOME in 426 s, beside the functional sign-off run, and one at 6112f2a, with R6's documents, in 336 s with nothing else running.

Not run on R6
-------------

- ``make signoff`` as one command. Its partition steps had nothing to rebuild, and its partition sign-off runs would have repeated R5's on the same databases before the top's runs could start, so the top's targets were started one at a time.
- The kit's antenna deck made strict. It takes about an hour and 15 GB, and a top sign-off run takes up to 36 GB (R6's functional run), so it could not share the machine with them.
- ``signoff run --release`` at the top, whose exception check is open.
