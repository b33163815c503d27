Top, second placement and clock trunks
======================================

Runs T4 to T6 took the top from -1.60 ns at placement (run T3) to within the goal in every mode, and gave it a clock structure that the tree builder could not make alone. Figures are from the flow's placement checks, one openroad session a mode, at the slow corner with ideal clocks; hold is at the fast corner before the clock tree.

Run T4: the asynchronous reset
------------------------------

T3's worst path ran from ``rst_n`` to ``u_part_3/rst_n``. Both levels timed ``rst_n`` as a clocked input, and the partition's view, characterized with ``test_mode`` free, carried a setup arc of 3.6 ns: in test mode ``rst_n`` bypasses the synchronizer and reaches every flop. ``rst_n`` is now bounded to one period as an asynchronous input with no hold check at both levels, the views are characterized in functional mode (setup arc 1.21 ns), and the top's flow repairs setup after detailed placement. T4 reused P2's views.

Shift mode then showed the links into the next shift group, which have 4 ns:

::

   Startpoint: u_part_3 (rising edge-triggered flip-flop clocked by scan_clk3)
   Endpoint: u_control_bus.response_data[28]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by scan_clk4)
     0.95   14.22 ^ _16417_/Y (sg13g2_nor2_1)
     1.33   15.56 v _16425_/Y (sg13g2_nand3_1)
           -2.09   slack (VIOLATED)

292 endpoints failed: the entry stage's last register into partition 0 (122, worst -1.05 ns), partition 3's response through the shared response mux (64, -2.09 ns), partition 3's ring output into the exit stage (59, -0.38 ns), and the shared request and ready registers into partition 0 (47, -1.85 ns).

Run T5: registers per partition and the shift relation in the flow
------------------------------------------------------------------

The control bus got one set of request, ready and response registers per partition, with the response mux behind them (review finding R14), and the flow's constraints now carry the staggered shift relation beside the in-phase capture relation on the scan ports, so that placement and repair see the 4 ns. T5 also read the views of the partition with its new pins (run P4), on a 3.36 um pitch: the pin access check then found 0 of 475 pins off the top's tracks on every partition, against 451 on the rotated ones in T3.

Run T6: SRAM enables in shift
-----------------------------

T6 rebuilt the top with the SRAM wrapper's enables held low while ``scan_en`` is high (finding R15).

.. list-table::
   :header-rows: 1

   * - mode
     - T3 setup (ns)
     - T4 setup (ns)
     - T5 setup (ns)
     - T6 setup (ns)
     - T6 hold (ns)
   * - func
     - -1.60
     - +0.06
     - -0.07
     - -0.02
     - -0.27
   * - bist
     - -1.60
     - +0.06
     - -0.07
     - -0.02
     - -0.27
   * - shift
     - -1.83
     - -2.09
     - -0.01
     - -0.00
     - +0.29
   * - capture
     - +6.62
     - +6.62
     - +6.42
     - +6.31
     - -0.27

Clock trunks
------------

The first clock tree on T6 gave the top 17 to 45 ns of clock latency. The tree builder skips a net with a single sink, so each of the four partitions' mux inputs and every scan clock ran unbuffered from its port on the south edge, up to 4 mm, and it balanced the rest with delay buffers:

::

   [WARNING CTS-0041] Net "scan_clk0" has 1 sinks. Skipping...
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 421 delay buffers
     2    0.81    1.15    0.81   16.59 ^ u_clock_mux_4.u_cell/X (sg13g2_mux2_1)
     1    0.05    0.19    4.92   21.52 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)

``-delay_buffer_derate 0`` still left 355 delay buffers, and ``repair_clock_nets`` crashed in the timer. The flow now builds ten trunks itself before the tree builder runs (``clk`` and ``scan_clk`` g to mux g), sg13g2_buf_16 every 400 um through the strip's corner, all padded to 13 stages, moves group 4's mux to the centroid of its 4,075 sinks, and lets the tree builder build only group 4's tree and its gated branches. A trunk then reaches its mux in 2.6 ns at the slow corner.

The views of the placed partition give its ``clk`` pin the 8.4 pF of every flop's clock pin, since that partition has no tree, so a mux driving it takes 38 ns and the top's clock tree can only be judged with the routed partition's views. Not checked in these runs: routing, hold after the tree, IR drop.

Clock tree with the partition's tree
------------------------------------

A trial tree on T6 with views written from the partition's clock-tree database (P5, estimated parasitics, propagated clock) gave these arrivals of ``clk`` at the slow corner, read with ``get_property arrival_max_rise`` on every register clock pin:

.. list-table::
   :header-rows: 1

   * - where
     - arrival (ns)
   * - partition clock pins, end of the trunks
     - 2.57 to 3.05
   * - partition registers (pin plus the partition's own 1.70 to 1.93)
     - about 4.6
   * - top registers, mean of 6,110
     - 6.74
   * - top registers, latest (exit stage, gated branches)
     - 8.49

Below group 4's mux the tree is 19 to 25 buffers deep over the whole L, and the gated branches, built as separate nets, are not balanced against the ungated ones. The top was not routed on this tree. Two changes are needed before it is: a shallower tree with the gated branches balanced, and about 2 ns more delay on the four partitions' trunks, so that both sides of every link see the edge together.

Run T7: clock tree and global routing on T6
-------------------------------------------

The trunks to the partitions then got 12 more buffers, the tree's steps grew to 400 um (11 to 12 levels, 5.83 ns of mean latency at the top's registers, 6.50 ns at most), and the clocks are deleted before the constraints are read again after the tree: the clock groups written at placement no longer kept shift and capture apart once the shift clocks had been removed for the tree builder, which gave 16,000 false setup misses of up to 11.6 ns. The partition's routed views (P5) were used.

::

   [INFO FLW-0973] clock trunks of 25 buffers to the partitions and 13 to group 4
   [INFO RSZ-0032] Inserted 1455 hold buffers.
   wns max -1.34
   worst slack min -0.01

Global routing then failed:

::

   Metal2          805036        177374           22.03%             1 /  2 / 2726
   Metal3         1408568        267032           18.96%             2 /  1 / 14050
   Total          6957411        773054           11.11%             5 /  5 / 17103
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 12,812 congested cells in the report, almost all lie over the partitions' footprints, where the top has no signal layer below TopMetal1. Placement alone routed globally with no overflow, so the cause lies in what the tree stage and the routing stage add. The diagnosis and the runs that followed are in *Top, clock tree and routing*.
