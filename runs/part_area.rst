Partition area, port diodes and the ECO
=======================================

Runs A2 to A5 take the partition's routed utilization under the floorplan check's 53.0%, keep run A1's diode beside each gate that a partition input drives, and close the gap between the ECO's timer and sign-off's that left A1 0.068 ns short. They run in a build folder of their own, at ``-j`` and thread counts as in ``make signoff``, with ``signoff`` 1.6d.

Where the area goes
-------------------

The cells of R1's routed partition (743,400 um2 after its ECO), by master, from its database:

.. code-block:: text

   sg13g2_sdfrbpq_1   4,924 cells   312,694 um2   42.1%
   sg13g2_buf_16      1,329 cells    60,283 um2    8.1%   clock tree: every level, leaves of 8 flops too
   sg13g2_nand2_1     6,409 cells    46,514 um2    6.3%
   sg13g2_tiehi       5,091 cells    36,948 um2    5.0%   4,813 of them drive one RESET_B each
   ...

Every flop of the kit has a reset pin. A register without a reset has ``RESET_B`` tied high, and the flow's tie repair gives every tied pin a tie cell of its own: 4,813 ``sg13g2_tiehi`` of 7.26 um2 for as many pins. The kit's ``default_max_fanout`` is 8 and a ``RESET_B`` pin loads 4.8 fF, so eight pins can share one tie. The clock tree's ``sg13g2_buf_16`` leaves are the other large share; they set the tree's insertion delay and skew, on which the closure rests, and are left as they are.

Run A2: shared ties, port diodes and a second ECO round
-------------------------------------------------------

Commit bcc84dd on the branch ``part-area``, from main (df15464):

- ``flow/common/tie_share.tcl``, sourced after global placement by ``flow/xtc_part/post_global_place.tcl``, groups the tied ``RESET_B`` pins by the 30 um square they stand in, at most 8 to a tie, and keeps one tie per group at its centre. A guard then checks that every such pin is on a net with one tie and at most 8 loads, and stops the flow otherwise. Run against a limit of 4 on groups of 8 (R1's placement, by hand), it stops with ``[ERROR FLW-0972] g_lane\[0\].u_lane.acc_imag\[0\]$_DFFE_PP_/RESET_B: 1 ties and 5 loads on net144``.
- Run A1's hook ``flow/xtc_part/antenna_cells.tcl``, unchanged.
- The ECO runs twice: variant ``eco1`` repairs the routed database against sign-off's extraction of it, and variant ``eco``, the final one, repairs ``eco1`` against sign-off's extraction of ``eco1``.

.. code-block:: text

   [INFO FLW-0971] 4832 tied RESET_B pins share 1068 tie cells in 30 um squares, at most 8 each; 3764 of 5091 sg13g2_tiehi removed
   [INFO FLW-0963] 246 antenna diodes beside the gates that the input ports drive
   [INFO FLW-0964] diodes at most 13.21 um from their gates

Global routing ended without overflow and detailed routing with 0 violations (11,878 after the first pass). The floorplan check on A2's final database passes every rule: ``PASS utilization: 51.8% (cells 716605 um2, macros 300205 um2, allowed 45 to 53%)``, 26,795 um2 of cells less than R1.

Timing did not hold. The ECO's first round read -0.27 ns of setup on the routed database, repaired it and reported +0.05 ns; sign-off's timer on the extraction of that round read -0.946 ns, and the second round made it worse. The partition's sign-off runs were stopped once their timing reports were written:

.. code-block:: text

   setup, func and bist, slow corner: -1.5527 ns
     u_rin.fifo_count[0]$_DFF_PN0_/Q ... _76537_/Y (sg13g2_nor2_1)
     place20447/X   sg13g2_buf_4   213 fF
     fanout25293/X  sg13g2_buf_2   199 fF              (first round: sg13g2_buf_1, 271 fF, slew 1.70 ns)
     fanout25357/X  sg13g2_buf_1   259 fF, slew 1.63 ns (second round)
     ... u_rin.fifo_data[0][86]$_DFFE_PP_/D

Both ``fanout*`` buffers are the ECO's ``repair_design``, answering a fanout limit. In the routed database the net of ``place20447`` drives seven gates and four ``sg13g2_antennanp`` diodes that the flow's antenna repair added (``ANTENNA_9``, ``ANTENNA_10``, ``ANTENNA_93``, ``ANTENNA_94``); OpenROAD counts the diodes as fanout, 11 against 8, while sign-off counts them as load only (its note: "antenna diodes count as capacitance, and not as fanout"). Five nets read so in the flow's timer, ``place21485`` at 14 the worst. The ECO times the design with the extraction that it reads, which has no parasitics for a net that the ECO creates, so the buffer that split the net looked fast enough as an ``sg13g2_buf_1`` with no wire. R1's ECO met the same kind of fanout without harm; A2's diodes put one on a long net of the ring input.

Run A3: diodes off their nets during the ECO's edits
----------------------------------------------------

Commit 6173df5 changes ``flow/common/eco.tcl`` for both levels: the diodes leave their nets while ``repair_design`` and ``repair_timing`` run and return after, and setup is repaired only by sizing and pin swaps, which keep every net and its extracted wire. A3 repeated the ECO on A2's routed database. The first round found no fanout violation (``[INFO FLW-0981] 341 antenna diodes held off their nets during the edits, 0 of them taken out with their nets``), inserted three buffers for slew and load, resized three cells and put in 55 hold buffers, and reported +0.05 ns of setup. Sign-off's timer on its extraction read -0.0826 ns at the slow corner in func and bist, on a path from ``u_rin.fifo_count[0]`` to ``A_ADDR[0]`` of SRAM A, where the flow's timer on the same extraction, in a session by hand with the flow's constraints, read +0.1673 ns. The two reports differ in one line: sign-off's takes 0.25 ns of clock uncertainty at ``A_CLK``, and the flow's none.

The flow's constraints (``constraints/xtc_part/flow.sdc``) set a hold uncertainty of 0.25 ns on the SRAMs' ``A_CLK`` pins, for the reason given there (run P5). An uncertainty on a pin replaces the clock's at that pin, so with only the hold value given, every path into an SRAM was timed in the flow without its 0.25 ns of setup uncertainty, in placement, after the clock tree, at global routing and in the ECO. R1 met sign-off on these paths with the margin that placement had given them. Commit 19c33a9 gives the pins the setup uncertainty again; the flow's timer then reads A3's address path at -0.0826 ns, as sign-off does. A3's second round was stopped.

Run A4: the partition again from its floorplan
----------------------------------------------

Commit 19c33a9 changes the flow's constraints, so A4 runs the partition from its floorplan (synthesis unchanged) through both ECO rounds and its views, and then both of its sign-off runs with ``--record``.

The flow's timer and sign-off's now agreed: the ECO's first round read the routed database's extraction at -0.08 ns of setup, as placement had left it, and sign-off's timer on the first round's extraction read -0.0579 ns where the flow's read -0.06 ns. The partition routed with 0 violations and no overflow, its floorplan check passes every rule (``PASS utilization: 51.9% (cells 718510 um2, macros 300205 um2, allowed 45 to 53%)``), and the strict antenna deck of *Release runs* finds no gate above 200 in its GDS (R1: one, at 202.4).

Both sign-off runs fail only their timing:

.. code-block:: text

   FAIL  slack        76 of 78 items passed
     fail setup/func/slow_1p08V_125C: -0.083397 ns (at least 0), g_lane[0].u_lane.sram_multiply$_DFF_P_/Q
          to g_lane[0].u_lane.ri_low[22]$_DFF_P_/D; 5 of 10314 endpoints miss, by 0.2389 ns in all
     fail setup/bist/slow_1p08V_125C: the same path
   SIGNOFF FAIL xtc_part (not signed off): 28 passed; failed: slack
   SIGNOFF FAIL xtc_part-shift (not signed off): 28 passed; failed: slack

   figures: cell_area_um2=7.1851e+05 power_mw=38.087 (shift 43.772) setup_slack_ns=-0.083397 hold_slack_ns=0.027532

LVS, DRC, antenna, routing, electrical, the drop (0.098% on ``VDD``, 0.076% on ``VSS``) and hold (+0.028 ns) pass. The five misses share one start, a lane's ``sram_multiply`` register, whose path runs through ``_49938_``, an ``sg13g2_o21ai_1`` (the kit has no larger one) driving 84 fF of wire. The ECO's first round read the path at -0.082 ns, swapped the inputs of ``_49938_`` and of the ``sg13g2_nand2_2`` it drives, and expected +0.061 ns; sign-off's timer on the extraction of that round read -0.058 ns. The second round swapped the same inputs back and expected +0.025 ns. On that path the databases before and after the second round differ only in those pin connections:

.. code-block:: text

   eco1  _49938_ B1=_11556_ Y=_11557_ A1=_11554_ A2=_11553_
   eco   _49938_ B1=_11556_ Y=_11557_ A1=_11553_ A2=_11554_
   eco1  _49939_ Y=_11558_ A=net23056 B=_11557_
   eco   _49939_ Y=_11558_ A=_11557_ B=net23056

The ECO routes again only the nets of cells that it adds, moves or resizes. A pin swap does neither, so the swapped nets kept their old wires to the old pins, and sign-off's extraction and timer read the path as it was before the swaps, with its delays within a few picoseconds of the routed database's. After the second round the netlist is back at the routed database's connections on these two gates. The pins are logically interchangeable, which is why LVS passes; R1's and R2's ECOs swapped pins on four cells in the same way.


Run A5: the nets of swapped pins routed again
---------------------------------------------

Commit cc4c7e7 on the branch ``part-area-5`` routes again the nets of every pin that the edits move to another net without moving its cell. A5 repeats both ECO rounds on A4's routed database in a build folder of its own. Its first round made the same edits as A4's, and routed the nets of 45 such pins again (``[INFO FLW-0991] 42 cells added, moved or resized; 45 pins of other cells on another net``), the two swapped gates among them. Sign-off's timer on the extraction of that round read the same path at -0.0579 ns, as in A4, with ``_49938_`` at 1.069 ns into 84.5 fF: with the swapped nets routed to their new pins, the swap of two equivalent inputs gives this path nothing. So the gain that both ECO rounds expected from their edits on this path is not in the layout; where the ECO's timer finds it is not settled. The second round again resized one cell, swapped the same two gates back and reported ``[WARNING RSZ-0062] Unable to repair all setup violations.``

The result is A4's: the final netlists of A4 and A5 are the same file, since the second round's swap back restored the routed database's connections on both gates, and sign-off's timer read the same -0.0834 ns at the slow corner in func and bist, on the same five endpoints, with hold at +0.0275 ns at the fast corner. The routed partition holds 718,510 um2 of cells, 51.9% of its core, and its floorplan check passes every rule. A5's sign-off runs were stopped once their timing reports were written; their other checks were not read.

What is left for the closure
----------------------------

The partition's utilization item is met on every routed database since A2 (51.8 to 51.9%), and the strict antenna deck finds no gate above 200 in A4's partition GDS. Its timing is not: A4 and A5 miss setup by 0.083 ns on paths from one lane's ``sram_multiply`` register, none of the A runs is signed off, and none of their flow changes is on main. What the runs show for the next attempt:

- The misses are placed in: at global routing the flow's repair took these paths from -0.630 to -0.125 ns and stopped there (``[WARNING RSZ-0062] Unable to repair all setup violations.``, against its margin of 0.1 ns), and sign-off read -0.08 ns on the routed database before any ECO. R1's partition, placed without shared ties, port diodes or the SDC correction, ended at +0.019 ns.
- Setup repair on the routed database can only size cells and swap pins, and neither moves this path: its limit is an ``sg13g2_o21ai_1``, the only size the kit has, driving 84 fF of wire. A buffer on that wire has to come from placement or from the repair at global routing.
- The SDC correction and the ECO's changes (two rounds, diodes held off their nets, sizing only, swapped nets routed again) each answer a measured fault, and stay with the next attempt. The top has not been routed against any A run's partition.

Main keeps the flow of R1 and R2, whose four sign-off runs pass; the partition's utilization (53.16%) and the ring links' antennas under the strict deck stay open there.
