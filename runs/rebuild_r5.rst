Rebuild R5
==========

R5 is one ``make signoff`` from an empty build folder at the content of commit 02e9807, whose design, constraints, flow and sign-off configurations are those of R4. It was started at 06:00 with ``signoff`` 1.6d and the thread counts of the Makefile, and ran through its four sign-off runs without a stop. Its last step, the project's own checks, was still running when the record was written; the same checks had been run by their make targets beside the shift-workload run (below). The later commits of the same session change only documents. R4's build folder was lost with its machine before the top's shift-workload run had a verdict, and R4 reused R3's partition and top synthesis, so R5 shows that both levels come out of ``make`` from nothing.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - from
     - to
   * - partition, synthesis to its final GDS (ECO included) and views
     - 06:01
     - 07:36
   * - ``xtc_part`` and ``xtc_part-shift`` sign-off, ``-j 4`` each, beside the top's flow
     - 07:36
     - 08:25 and 08:29
   * - top, synthesis to its routed database
     - 07:36
     - 08:50
   * - top ECO and GDS merge
     - 08:55
     - 09:23
   * - ``xtc_top`` sign-off, ``-j 8``
     - 09:23
     - 11:00
   * - ``xtc_top-shift`` sign-off, ``-j 8``
     - 11:00
     - 12:44

The top's functional run took 97 minutes, where R4's took 74. Its routing check routed two tiles a second time (tile 37 for 19 minutes and tile 46 for 24), on four threads each, after their first pass left markers (7 in tile 46), and for its first 10 minutes ``signoff run signoff/xtc_part-shift.toml --release`` ran beside it.

Results
-------

The partition's final database has the digest of R3's signed-off database (``98a51600...``). Its final GDS has a new digest (``c162f1b5...``), since each GDS write puts the date in its header. Every figure of the three sign-off runs that R3 and R4 also made equals theirs, and the top's shift-workload run is new:

.. code-block:: text

   SIGNOFF PASS xtc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS xtc_part-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN xtc_top (not signed off): 29 passed; open: exceptions; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN xtc_top-shift (not signed off): 29 passed; open: exceptions; not applicable: frozen, rebuilt, faults, record

   exceptions  fail 2 of 18 exceptions match no path in any mode: set_multicycle_path at constraints/xtc_top/shift.sdc:29,
               set_multicycle_path at constraints/xtc_top/shift.sdc:30
   ir (top)    pass 0.4955 % (at most 0.8), 5.95 mV at u_part_2 (647.01, 2231.12)
               pass 0.40583 % (at most 0.8), 4.87 mV at u_part_2 (647.01, 2231.12)

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``xtc_part``
     - ``xtc_top``
   * - setup, slow corner, func and bist
     - +0.0011 ns
     - +0.1286 ns
   * - setup, slow corner, shift and capture
     - +4.382 ns
     - +0.667 ns
   * - setup, fast corner, func and bist
     - +2.012 ns
     - +2.688 ns
   * - hold, fast corner
     - +0.058 ns
     - +0.075 ns func and bist, +0.087 ns shift and capture
   * - hold, slow corner
     - +0.243 ns
     - +0.223 ns func and bist, +0.230 ns shift and capture
   * - drop, functional workload, ``VDD`` and ``VSS``
     - 0.234% and 0.094%
     - 0.496% and 0.406%
   * - drop, shift workload, ``VDD`` and ``VSS``
     - 0.116% and 0.087%
     - 0.398% and 0.328%
   * - power, func and shift
     - 55.06 mW and 43.53 mW
     - 270.6 mW and 223.9 mW
   * - cells
     - 744,637 um2, 53.2% of the core
     - 727,578 um2
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 27 of 30, 20 of 20
   * - coverage, lines and branches
     - 98.9%, 98.4%
     - 99.1%, 98.4%

``signoff run --release`` on the partition's two configurations, beside the top's flow and without ``--record``, passed 30 checks each:

.. code-block:: text

   SIGNOFF PASS xtc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xtc_part-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults

Project checks
--------------

The project's own checks ran by their make targets on R5's final netlists and the parasitics of its functional top run, beside the shift-workload top run, and gave R4's figures:

.. code-block:: text

   flat timing case: PASS
   flat timing func slow: PASS       setup 0.024   hold 0.224
   flat timing func fast: PASS       setup 2.687   hold 0.071
   flat timing shift slow: PASS      setup 0.407   hold 0.232
   flat timing shift fast: PASS      setup 7.001   hold 0.087
   flat timing capture fast: PASS    setup 7.001   hold 0.071
   stagger figure: 23.5% (limit 25%), both corners
   RESET PASS 20 control outputs known in all 4 cycles of reset and 48 cycles after it
   BIST PASS 13 runs, bist_fail exactly the injected SRAM's bit and the status reply as described in each
   SCAN PASS 82 chains shift their own scan_in pattern with the lengths of the test description
   floorplan checks passed (routed top)
   FAIL utilization: 53.2% (cells 744637 um2, macros 300205 um2, allowed 45 to 53%)   (routed partition)

The test description written from R5's netlists equals the committed one, which R4's netlists gave.

Not run on R5
-------------

- The kit's antenna deck made strict. Its last run took 54 minutes and 14.8 GB, and a top sign-off run takes up to 30 GB, so it could not share the machine with them.
- ``signoff run --release`` at the top, whose exception check is open.
