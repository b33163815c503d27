Yenisei-XTC release 1.0
=======================

Release 1.0 is the design as rebuild R1 made it: ``make signoff`` started from an empty build folder at commit 841b890, which made the partition of run E4 and the top of run T18 again with the same final netlists. The release is the commit tagged ``v1.0``. Nothing that a flow stage reads changed between 841b890 and that commit: the changes since are in the pending list, the order and width of the top's sign-off runs in the Makefile, the targets of the routed floorplan checks, and the documents.

Sign-off
--------

Each configuration was run by ``signoff`` 1.6d, whole and with ``--record``, on R1's databases:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks passed
     - run time
   * - ``xtc_part``
     - SIGNOFF PASS
     - 29
     - 2,198 s
   * - ``xtc_part-shift``
     - SIGNOFF PASS
     - 29
     - 2,191 s
   * - ``xtc_top``
     - SIGNOFF PASS
     - 30
     - 4,304 s
   * - ``xtc_top-shift``
     - SIGNOFF PASS
     - 30
     - 4,340 s

The runs' figures are in ``runs/signoff.csv`` and the record of R1 in *Runs*, record *Top, closure*, section Rebuild R1 on a new machine. ``signoff run --release``, which applies the release bars, was not run.

Views
-----

``make handoff`` writes the views into ``build/handoff`` from R1's databases, and refuses any file that the sign-off runs did not read (*Yenisei-XTC integration*, section Views). Its ``MANIFEST`` lists how each view was made and its SHA-256. These are the digests of R1's netlists and abstracts; a rebuild is expected to give the same, and the GDS differs from one build to the next in its time stamps only.

.. code-block:: text

   7cd63502dd972ba9ba270120d62cb74ecd5661ff0e296cab11e94a38c2357bf9  xtc_top.v
   c19eff33317929a15226acf6d65dceefe1f3986c4ccc38dc93a23e9b4f3ce46a  xtc_part.v
   93af11a5743b03cd3341cbd18a3144f54a90730df785a11062bc452cce985f5c  xtc_top.lef
   1149ed12b399247681c022f2ff317c8195d7ed93b89b97ea483a34b00cc1fa0a  xtc_part.lef
   24acab086ce63fc682abfd133ad84af229a3dfac6b4a932592524f14344653e4  xtc_part_slow.lib
   59e3ca4befe51214788286226d5add2fa3c10b64d669d2a97e3862e023e6d73d  xtc_part_typ.lib
   9b22653635a799c6fa40269a6fa2631c833f573b4d26c033c4368dc177bc0b7a  xtc_part_fast.lib

Project checks
--------------

On R1's final netlists and the parasitics of its sign-off runs: flat timing across both levels passes in every mode at both corners, the stagger figure is 23.4% at both corners, all 82 chains shift in simulation, the memory BIST simulation passes on all twelve SRAMs and finds a stuck bit in each, the four-state reset simulation leaves no control output unknown, and the floorplan and scan check of the routed top passes every item. The floorplan and scan check of the routed partition fails one item, below.

Open in this release
--------------------

- The routed partition's utilization is 53.16%, and the project's floorplan check allows at most 53.0% (``make xtc_part-check-routed``; the pending list). The outline and the RTL are frozen, and a core sized for exactly 53% would be less than one row larger (*Yenisei-XTC specification*, section Floorplan).
- The top's shift-workload run counts each partition with the 38.31 mW of the partition's functional run (the power check's note), not with the 43.88 mW of its shift run. Run T18, on the same layout, counted 43.88 mW for each partition in both workloads and read a drop of 0.70% on ``VDD``, within the 0.8% of the top's limit.
- The kit's extra DRC rules are left out at the top, as ``signoff`` leaves them out at a release of a block of over 10,000 cells, and layer density is not checked at the top (a note of the DRC check).
- The antenna check reads no antenna values at the partition's inputs, whose abstract has none, so nets from the top into a partition are not judged against the rule there.
- The flow and the sign-off runs use the flow platform's standard-cell Liberty (revision 0.1.3). Timed with the kit's revision 0.1.4, the partition's worst functional path misses by 0.31 ns (flat timing of E4 and T14). Which revision the chip is signed off with is for integration to settle.

Rebuilding
----------

``make signoff`` on a clean checkout rebuilds every result from committed files and then runs the sign-off command and the project's own checks. R1 took 2 h 49 min to the top's ECO database, 37 minutes for the partition's two runs beside the top's flow, 72 minutes for the top's run and 73 minutes for the shift workload's, on this 15-core machine with nothing else running. In R1 the command was stopped once the top's run had started, so that the shift workload's run, started then by ``make signoff-top-shift``, could take 8 cores, a change of the Makefile made at that point; the project's own checks were started by their own targets on the same build folder.
