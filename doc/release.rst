Yenisei-XTC release 1.0
=======================

Release 1.0 is the design as rebuild R2 made it: one uninterrupted ``make signoff`` from a clean clone of commit 6bcbfdd, started with the build folder empty. R2 made every database of rebuild R1 (commit 841b890) again, and R1 those of runs E4 (the partition) and T18 (the top): the partition's databases, views and netlists and the top's ECO database and final netlist have the same SHA-256 in R1 and R2. The release is the commit tagged ``v1.0``. Nothing that a flow stage or a sign-off run reads changed between 6bcbfdd and that commit: the changes since are in the documents and the run records.

Release 1.0 is not signed off as a whole. Every configuration passes ``signoff``, but a stricter antenna deck that the command does not run finds gates above the allowed ratio, and one floorplan target is missed (below).

Sign-off
--------

Each configuration was run by ``signoff`` 1.6d, whole and with ``--record``, inside R2:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict in R2
     - checks passed
     - run time in R2
     - ``--release`` on R1's databases
   * - ``xtc_part``
     - SIGNOFF PASS
     - 29
     - 3,102 s
     - SIGNOFF PASS, 30 checks
   * - ``xtc_part-shift``
     - SIGNOFF PASS
     - 29
     - 3,128 s
     - SIGNOFF PASS, 30 checks
   * - ``xtc_top``
     - SIGNOFF PASS
     - 30
     - 4,389 s
     - no verdict: stopped when its DRC ran out of the memory given to it beside R2
   * - ``xtc_top-shift``
     - SIGNOFF PASS
     - 30
     - 4,584 s
     - not run

The runs' figures are in ``runs/signoff.csv``, and the records of R1 and R2 in *Runs*, records *Top, closure* (section Rebuild R1 on a new machine) and *Release runs*. At a release of over 10,000 cells ``signoff`` leaves out the kit's extra DRC rules and does not check density; the partition's release runs say so in their notes.

Views
-----

``make handoff`` writes the views into ``build/handoff`` from the databases of the last ``make signoff``, and refuses any file that the sign-off runs did not read (*Yenisei-XTC integration*, section Views). Its ``MANIFEST`` lists how each view was made and its SHA-256. These are the digests of the netlists and abstracts that R1 and R2 both gave; the GDS differs from one build to the next in its time stamps only.

.. code-block:: text

   7cd63502dd972ba9ba270120d62cb74ecd5661ff0e296cab11e94a38c2357bf9  xtc_top.v
   c19eff33317929a15226acf6d65dceefe1f3986c4ccc38dc93a23e9b4f3ce46a  xtc_part.v
   93af11a5743b03cd3341cbd18a3144f54a90730df785a11062bc452cce985f5c  xtc_top.lef
   1149ed12b399247681c022f2ff317c8195d7ed93b89b97ea483a34b00cc1fa0a  xtc_part.lef
   24acab086ce63fc682abfd133ad84af229a3dfac6b4a932592524f14344653e4  xtc_part_slow.lib
   59e3ca4befe51214788286226d5add2fa3c10b64d669d2a97e3862e023e6d73d  xtc_part_typ.lib
   9b22653635a799c6fa40269a6fa2631c833f573b4d26c033c4368dc177bc0b7a  xtc_part_fast.lib

The views in ``build/handoff`` were written from R1's build folder; R2's netlists and partition views have the same digests.

Project checks
--------------

On R2's final netlists and the parasitics of its sign-off runs, inside ``make signoff``: flat timing across both levels passes in every mode at both corners (setup +0.019 ns func and bist and +1.451 ns shift and capture at the slow corner; hold +0.221 ns slow, +0.035 ns fast func and bist, +0.053 ns fast shift and capture), the stagger figure is 23.4% at both corners, all 82 chains shift in simulation, the memory BIST simulation passes on all twelve SRAMs and finds a stuck bit in each, the four-state reset simulation leaves no control output unknown, the regenerated test description is unchanged, and the floorplan and scan check of the routed top passes every item. The floorplan and scan check of the routed partition fails one item, below, so ``make signoff`` ends in an error.

Open in this release
--------------------

- Antennas across the ring links. The kit's antenna deck made strict (a net's driver counts only through a diode of its own), as the sign-off command's notes give it, finds 51 gates above the ratio of 220 that those notes allow, up to 787, in the top's GDS with the partitions merged: the input buffers of ``rin_data`` and ``rin_head`` in partitions 1 and 3, at the end of links whose wires run up to 1.2 mm inside partition 0 or 2. ``signoff``'s own antenna check passes, since it reads the partition only through its abstract, which has no antenna values. Run A1 adds a diode beside each gate that a partition input drives, after which no gate of its top's GDS stands above 220, but its partition misses setup by 0.068 ns, and it has no sign-off run at the top (*Runs*, record *Release runs*). Runs A2 to A5 keep the diodes; the strict deck finds no gate above 200 in A4's partition GDS, and each of these runs misses setup by 0.083 ns or more (*Runs*, record *Partition area, port diodes and the ECO*).
- The routed partition's utilization is 53.16%, and the project's floorplan check allows at most 53.0% (``make xtc_part-check-routed``; the pending list). The outline and the RTL are frozen, and a core sized for exactly 53% would be less than one row larger (*Yenisei-XTC specification*, section Floorplan). Tie cells shared by up to eight tied reset pins take the routed partition to 51.9% in runs A2 to A5, which miss setup.
- Three faults of the release's flow, found in the A runs, which leave the release's sign-off verdicts as they are: the partition flow's constraints time paths into the SRAMs without their setup uncertainty, the ECO counts antenna diodes as fanout, and the ECO leaves the old wires of swapped pins in place, which LVS accepts since the pins are interchangeable (README, section Status).
- ``signoff run --release`` of both top configurations: the functional one was stopped without a verdict, and the shift one was not run.
- The kit's extra DRC rules are left out at the top, as ``signoff`` leaves them out at a release of a block of over 10,000 cells, and layer density is not checked at the top (a note of the DRC check).
- The flow and the sign-off runs use the flow platform's standard-cell Liberty (revision 0.1.3). Timed with the kit's revision 0.1.4, the partition's worst functional path misses by 0.31 ns (flat timing of E4 and T14). Which revision the chip is signed off with is for integration to settle.

The top's shift-workload run, open at R1, now counts each partition with the 43.88 mW of the partition's shift run: 225.2 mW and a drop of 0.698% on ``VDD`` and 0.638% on ``VSS``, within 0.8%.

Rebuilding
----------

``make signoff`` on a clean checkout rebuilds every result from committed files and then runs the sign-off command and the project's own checks. R2 took 5 h 53 min (22:24 to 04:17) on this 15-core machine, with the release runs and run A1 beside it for most of that time: 29 minutes for the partition to GDS, 38 for its ECO and views, 52 for its two sign-off runs beside the top's flow, 1 h 59 min for the top to its ECO database, 73 minutes for the top's sign-off run and 76 minutes for the shift workload's, and 17 minutes for the project's own checks.
