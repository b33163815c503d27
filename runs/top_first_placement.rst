Top, first placement
====================

The top was synthesized with the partitions as black boxes and placed on the L-shaped die, 4762.6 x 4766.6 um with the northeast quarter left to the FFT block, with its own flops swapped for scan flops and stitched into chains, and repaired at the slow and fast corners. Figures are from the flow's placement checks, one openroad session a mode.

Run T1
------

T1 used stand-in views of the partition (the planned outline and pins, no timing arcs inside), so its figures judge only the top's own paths: func setup -0.24 ns, hold -0.26 ns before the clock tree, shift setup -2.0 ns. The run showed that the L, the partition rows, the capture SRAMs at the notch and the TopMetal2 grid with its five taps a rail fit together, and that every supply pin reaches the grid.

Run T2
------

T2 read the partition's abstract from run P2 (LEF and Liberty for the slow, typical and fast corners, each written in a session of its own). The top's own cells came to 573,926 um2 after placement, 8.8% over the synthesized 527,617 um2.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - func
     - -1.53
     - -4.51
     - -0.26
   * - bist
     - -1.53
     - -4.51
     - -0.26
   * - shift
     - -1.57
     - -107.0
     - -0.26
   * - capture
     - +5.03
     - 0
     - -0.26

The func miss is far over the -0.42 ns goal at placement and stays open. Hold is not judged before the clock tree. The stitched chains of the top's own flops came out at 350 to 351 flops in 16 chains against the partition's 313 to 314, over the 10% bound, so the top now has 18 chains (about 312 flops each). The next run also rebuilds the top with that change.

Run T3
------

T3 rebuilt the top with 18 chains of its own: they came out at 311 to 312 flops, within 10% of the partition's. Func setup was -1.60 ns (TNS -5.91 ns), shift -1.83 ns, capture +4.96 ns, hold -0.26 ns before the clock tree. Utilization over the L was 52.1% after placement (567,994 um2 of cells and 8,314,236 um2 of partitions and SRAMs in 17,057,895 um2), and the floorplan check passed every item. A second build of the same commits from a clean checkout gave the same figures. The picture in the README is of this run.

The five worst func endpoints of T3 at the slow corner, timed again from its placed database with the partition's slow view:

::

   u_part_3/rst_n (xtc_part)               4.63    6.22   -1.59 (VIOLATED)
   u_part_0/rst_n (xtc_part)               4.63    6.03   -1.40 (VIOLATED)
   u_part_1/rst_n (xtc_part)               4.63    5.61   -0.98 (VIOLATED)
   u_part_2/rst_n (xtc_part)               4.63    5.60   -0.97 (VIOLATED)
   u_decoder.cin_ready$_DFF_PN0_/D         7.81    8.26   -0.45 (VIOLATED)

The four worst are the reset: ``rst_n`` enters with 3.4 ns of the period used outside, crosses the L in 2.6 ns of buffers, and meets the partition's view, which asks for 3.62 ns before the clock at its ``rst_n`` pin because the partition's own SDC gives that pin a synchronous 40% budget. ``rst_n`` is asynchronous and each level synchronizes it, so both levels' SDC must bound it as an asynchronous input (a maximum delay with no hold check, with its reason) instead of as a clocked port. The fifth is the decoder's ``cin_ready`` register, 0.45 ns short, in the top's own logic.

Not checked in these runs: clock tree, routing, flat timing across the levels, IR drop. The pin access of the rotated partitions was judged on T3's placed database (``make xtc_top-pin-access``): the router found an in-layer access point on every partition pin, and global routing had no overflow (9.03% usage). On partitions 2 and 3 (R270), 451 of 475 pins have no routing track through their centre, because the partition's Metal3 pins sit on a 0.42 um grid that misses the top's 0.48 um vertical tracks after rotation; partitions 0 and 1 have none.
