Rebuild R3
==========

R3 lays out both levels again after four repairs: the BIST engine keeps ``A_BIST_EN`` one edge past a reset, the ring entry holds new tones of a group while a coefficient write of that group waits, the top's shift constraints name the partitions' pins with ``-through`` and the flat timing reads the handed-off files, and the functional power is counted over a window of full-rate, full-scale traffic. It ran in one build folder, started empty, with ``signoff`` 1.6d, the make targets of ``make signoff`` started one at a time, and the thread counts of the Makefile.

Partition
---------

``make xtc_part-eco xtc_part-views`` at commit 690578e, whose partition RTL is final, took the partition from synthesis to its views in 72 minutes. The flow's figures at global routing were +0.059 ns of setup (against its 0.1 ns margin) and +0.052 ns of hold.

Sign-off of this first ECO (``make signoff-part`` at 5fe7b7e) read -0.2175 ns at the slow corner in func and bist, on three endpoints:

.. code-block:: text

   -0.2175 Startpoint: u_rin.fifo_count[1]$_DFF_PN0_  Endpoint: u_sram_b.g_512x64.u_macro (A_ADDR[3])
   ...
     1    4.0317    0.0638    0.6538    9.9956 v hold25493/X (sg13g2_dlygate4sd3_1)
     1   85.4728    0.2301    0.2912   10.2869 v place20546/X (sg13g2_buf_2)
                             -0.2500    9.7280   clock uncertainty

The ECO had reported every path met. The partition flow's constraints give the SRAMs' ``A_CLK`` pins a hold uncertainty of their own, and an uncertainty set on a pin replaces the clock's there, so the ECO timed paths into the SRAMs without their 0.25 ns of setup uncertainty (the fault found in runs A2 to A5). Commit d995d2f makes the ECO set 0.25 ns of setup uncertainty on those pins after it reads the flow's constraints. The stages before it keep the flow's constraints, so the routed database is unchanged. Run again, the ECO found 14 endpoints with setup misses where it had found them on other paths before, resized 5 cells, swapped 3 pins and added 30 hold buffers.

The views of the second ECO differ from those of the first by at most 3 ps in any timing value and by 2.6 fF in one pin's capacitance, and the LEF is the same file.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, slow corner unless stated)
     - first ECO
     - second ECO
   * - setup, func and bist
     - -0.2175 ns
     - +0.0011 ns (``u_rin.fifo_count[1]`` to ``u_sram_b`` ``A_ADDR[3]``)
   * - setup, shift
     - not read
     - +4.382 ns
   * - hold, fast corner
     - +0.058 ns
     - +0.058 ns
   * - cells
     - not read
     - 744,633 um2, 53.2% of the core

Both partition configurations then passed, 29 checks each (``make signoff-part signoff-part-shift`` at d995d2f, 38 and 41 minutes at ``-j 4``):

.. code-block:: text

   SIGNOFF PASS xtc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS xtc_part-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   xtc_part        power 55.06 mW (test=workload, counted from 409701 to 606443 ns of the run's 621958)
                   drop/VDD 0.23375 % (at most 0.8), 2.8 mV at clkbuf_leaf_253_clk_regs
                   drop/VSS 0.094083 % (at most 0.8), 1.13 mV at clkbuf_leaf_266_clk_regs
   xtc_part-shift  power 43.53 mW (test=shift)
                   drop/VDD 0.11633 %, drop/VSS 0.0865 %

The functional power over the window is 55.06 mW, where R1 counted 38.31 mW over its whole workload run, and the drop on ``VDD`` rises from 0.126% to 0.234%, within the partition's 0.8%. The mutants stand at 28 of 30 and 18 of 20, coverage at 98.9% of lines and 98.4% of branches.

The top's flow, started before the ECO's correction, ran the partition's ECO once more as a prerequisite of its GDS merge with the recipe that it had read at its start, which lacks the correction, and wrote the partition's final GDS again (digest ``06d92fbb...``, against ``868912f0...`` that the partition's sign-off runs had read). The top's first sign-off run therefore found no partition run on its partition GDS, counted each partition with no power, and was stopped. ``make xtc_part-eco`` with the correction then wrote the partition's final database again with the signed-off digest (``98a51600...``), and its GDS with the same content but a new date in its header (``a8815085...``), so both partition runs were made again on it (``xtc_part`` at ``-j 8`` in 25 minutes, ``xtc_part-shift`` at ``-j 4``), with the same verdicts and figures. A ``make`` run of the top begun by mistake removed the top's synthesized netlist before it stopped, and the flow's synthesis step wrote it again from the same RTL; sign-off's equivalence check passes between it and the final netlist.

Top
---

``make signoff-top-flow`` at 5fe7b7e built the top from synthesis through its ECO in 124 minutes, against the partition views of the first ECO up to its detailed routing. The second ECO's views replaced them during detailed routing, and the ECO and every sign-off run read those.

The first sign-off run of the top (stopped, as above) failed ``electrical`` on two items before it was stopped:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_capture.g_sram[0].u_sram.g_512x32.u_macro/A_ADDR[5] 0.7784 ns (at most 0.5952)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[73]

The ECO's hook sizes the drivers of the capture SRAMs' inputs against the placement estimate, which read this net (a ``sg13g2_buf_2`` driving the SRAM pin and a buffer 300 um on) under the 0.35 ns target, where the extraction gives 0.89 ns. The scan inputs join their chains after the flow buffers the ports, and only the hold repair's delay cells stood between most of them and their first flop; ``scan_in[73]`` had none. The hook now sizes the drivers of the macros' inputs first against the extracted wires, which the repairs leave on every net they do not touch, and then against the estimate, and puts a buffer beside each scan input that reaches a standard cell directly (commit 5a17a29). On the same routed database the ECO then sized ``place16894`` from ``sg13g2_buf_2`` to ``sg13g2_buf_8`` (0.894 to 0.278 ns on the extracted wires), 103 drivers in all on the extracted wires and 28 more on the estimate, and buffered ``scan_in[73]``. It was run by hand with the recipe of ``flow/xtc_top.mk``, since ``make`` would have synthesized the top again against the new views.

The top's functional sign-off run on that database (``make signoff-top`` at 5a17a29, 71 minutes at ``-j 8``, up to 38 GB):

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1778 s
           fail drop/VDD: 0.87117 % (at most 0.8), 10.5 mV at u_part_2 (647.01, 2231.12)
   FAIL  exceptions   2 of 3 items passed, 638 s
           fail paths: 2 of 18 exceptions match no path in any mode: set_multicycle_path at constraints/xtc_top/shift.sdc:29, set_multicycle_path at constraints/xtc_top/shift.sdc:30
   PASS  power        3 of 3 items passed
           note: each xtc_part counts with the 55.06 mW of its own run
   PASS  routing      6 of 6 items passed, 4256 s
   SIGNOFF FAIL xtc_top (not signed off): 28 passed; failed: ir, exceptions; not applicable: frozen, rebuilt, faults, record

Setup is +0.262 ns in func and bist and +0.313 ns in shift and capture at the slow corner, hold +0.046 ns at the fast corner, and every electrical item passes. ``VSS`` drops 0.784% (9.41 mV). The block draws 270.7 mW, the top's own cells 50.5 mW of it.

The drop on ``VDD`` is over the top's 0.8%. R1 solved 0.615% at 202.9 mW, with each partition at 38.31 mW averaged over a workload run that wrote coefficients with the datapath idle for about half its length; over the full-rate window each partition draws 55.06 mW. The worst point is partition 2's supply pins, the west arm's partition farthest from the north buses that feed its north-south straps. The grid needs more there, and with it the top's floorplan and routing.

The exception check searches each exception's paths with ``find_timing_paths -from CLOCKS -through PINS`` in a session that has already searched. On the project's two-flop case, with the exception on the block's pin, OpenSTA finds 2 such paths in a fresh session and 0 after one ``report_checks``, while ``-to`` finds 2 in both. The shift mode's multicycle paths into the partitions name the pins with ``-through`` so that the flat netlist keeps them, as the repair of the hand-off constraints requires; in the top's own timing they apply, as the case's macro view and the shift-mode slack show. The item is listed with a reason that starts with ``tool:``.

Both rows were added to the pending list after the run had read it, so the run's verdict is FAIL where it would otherwise be OPEN.

Own checks
----------

On R3's final netlists (the top's after its second ECO) and the parasitics of its sign-off runs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - PASS in every mode at both corners, on the constraints written by ``flow/common/handoff_sdc.tcl`` as ``make handoff`` writes them, with 10 exceptions in shift mode: setup +0.025 ns (func, bist) and +0.128 ns (shift, capture, at ``scan_out[14]``) at the slow corner, +2.653 and +6.892 ns at the fast one; hold +0.246 ns slow, +0.070 ns fast (func, bist, capture) and +0.087 ns fast (shift). The links from partition 0 to 1 and from 2 to 3 keep 19.8 and 19.9 ns of setup in shift mode, the multicycle paths applied. The two-flop case passes first.
   * - ``make stagger``
     - 23.5% at both corners (6,109 of 26,045 scan flops in the busiest 2 ns window), PASS
   * - ``make reset-sim``
     - RESET PASS: 20 of 20 control outputs known in all 4 cycles of reset and 48 after it
   * - ``make bist-sim``
     - BIST PASS: 13 runs, each failing SRAM's bit found exactly
   * - ``make xtc_part-check-routed``
     - FAIL utilization: 53.2% (cells 744,637 um2, macros 300,205 um2, allowed 45 to 53%); every other item passes
   * - ``make xtc_top-check-routed``
     - every item passes with the pin list written from R3: 52.2% placed and 52.6% expected final over the L
   * - ``make test-description``
     - 82 chains of 311 to 340 flops and 12 SRAMs, written again (new digests, and 4,984 flops in each partition group)
   * - ``make scan-shift-sim``
     - SCAN PASS: all 82 chains shift their own pattern with the description's lengths

The top's floorplan
-------------------

The floorplan script sizes the notch of the L from the top's synthesized area, so the RTL changes moved it: R3's notch corner lies at (2489.28, 2491.02) um, one site (0.96 um) east of R1's (2488.32, 2491.02), and the south arm's core is 2469.12 um thick against R1's 2468.16 um. The bounding box of 4762.56 x 4766.58 um is unchanged. The 132 ``tin_`` pins along the notch's two edges moved with it, and the committed pin list was written again from R3's routed database (``scripts/pin_order.py``). The specification gives the frozen arms as 2470.08 and 2468.34 um of core, which neither R1 nor R3 has; the commit that wrote the new pin list (1df7d23) wrongly calls R3's notch wider than the frozen one. The frozen notch must be settled in the specification and the script made to place it, and the item is open in the pending list.

Not run
-------

- ``signoff run signoff/xtc_top-shift.toml`` on R3's final top. A top run takes 75 minutes at ``-j 8`` and up to 38 GB (R3's functional run), so the two top runs go one after the other, and the second did not fit.
- The kit's antenna deck made strict, on R3's GDS.
- ``signoff run --release`` on R3's databases, and ``make handoff``.
- A clean ``make signoff`` of the final commit. R3's top was built against the first ECO's partition views up to detailed routing, and its second ECO was run by hand; ``make`` from the final commit would build the top against the final views from its synthesis.
