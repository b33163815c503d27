Partition, first placement
==========================

The partition was synthesized from the full RTL (LANES 2) and placed on a floorplan sized for 53% final utilization, with scan flops swapped in and 16 chains stitched, and repaired at the slow and fast corners.

Run P1
------

The first run placed 50,911 synthesized cells (about 11,000 of them ABC buffers, 5,532 flops) in a core sized for 480,000 um2 of cells, which came out at 55% with 824,000 um2 of cells. The flow's repair reported -0.44 ns, but the saved database timed at -0.90 ns. The worst path ran from a lane accumulator through the one-cycle finalize into the estimate sets, and 3.5 ns of it was a chain of 30 buffers that repair had strung along it:

::

   0.64    2.84 v _56354_/Y (sg13g2_nand3_1)
   0.15    4.21 ^ rebuffer29760/X (sg13g2_buf_1)
   ...
   0.11    7.59 ^ place21671/X (sg13g2_buf_1)
          -0.90   slack (VIOLATED)

Run P2
------

Three changes went into the next run: synthesis maps multipliers with Booth encoding, the placement step removes rebuffer chains (a buffer between two others) and repairs again without inserting buffers, and the core was resized from P1's growth (516,000 um2 synthesized and 73,000 um2 of scan twins became 703,000 um2 placed, plus 5% for the tree and hold buffers).

.. list-table::
   :header-rows: 1

   * - figure
     - P1
     - P2
   * - synthesized cells (without ABC buffers)
     - about 40,000
     - 33,659
   * - flops
     - 5,532
     - 5,015
   * - core (um)
     - 1581.6 x 1277.6
     - 1559.5 x 1258.7
   * - utilization after placement
     - 55%
     - 51.5%
   * - WNS / TNS (ns)
     - -0.90 / not read
     - -0.27 / -18.51
   * - failing endpoints
     - not read
     - 132

All 132 failing endpoints of P2 are the one-cycle finalize: 47 logic levels from ``g_lane[*].u_lane.acc_imag[*]`` to ``g_set[*].u_set.g_entry[*].value[*]``, about 5.8 ns in the carry chain that adds the two lanes and subtracts from y, 1 ns in the saturation compare and 0.9 ns in the buffers that fan the result out to both sets. This meets the placement goal of -0.42 ns but must be fixed in the RTL before routing: the sum can be written as one three-operand addition, saturation detected from the top bits, and the set writes driven by a registered decoded enable.

Not checked in these runs: clock tree, routing, hold with propagated clocks, IR drop. The early sign-off of P2 (``signoff run signoff/xtc_part.toml --early``) ended in SIGNOFF PARTIAL with no failed item.
