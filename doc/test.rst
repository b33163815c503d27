Yenisei-XTC test description
============================

This document is for the chip's test controller. It gives the scan structure, the scan clocks and the memory BIST sequence of ``xtc_top``.

Scan structure
--------------

Every flip-flop is a scan flip-flop (sg13g2_sdfrbpq_1 or its drive variants) on one of 82 chains. A chain never leaves its shift group, so each chain has one scan clock.

.. list-table::
   :header-rows: 1

   * - shift group
     - logic
     - scan clock
     - chains
     - ``scan_in`` and ``scan_out`` bits
     - flip-flops per chain (first synthesis)
   * - 0
     - partition 0
     - ``scan_clk0``
     - 16
     - 0 to 15
     - about 314
   * - 1
     - partition 1
     - ``scan_clk1``
     - 16
     - 16 to 31
     - about 314
   * - 2
     - partition 2
     - ``scan_clk2``
     - 16
     - 32 to 47
     - about 314
   * - 3
     - partition 3
     - ``scan_clk3``
     - 16
     - 48 to 63
     - about 314
   * - 4
     - top
     - ``scan_clk4``
     - 18
     - 64 to 81
     - about 312

The exact chain lengths and orders are written by the flow when it stitches the chains after placement, and are read from the final netlist.

Clock gates are sg13g2_slgcp_1 cells with their scan enable driven by ``scan_en``, so every gated register shifts. The reset synchronizers are bypassed while ``test_mode`` is high, so ``rst_n`` resets the design directly in test mode.

Scan clocks and modes
---------------------

``test_mode`` high selects ``scan_clk0`` to ``scan_clk4`` in place of ``clk`` at each group's clock mux. ``clk`` must be stopped while ``test_mode`` is high, and the scan clocks stopped while it is low.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - scan clocks
   * - shift
     - 1
     - 1
     - 50 MHz, rising edge of group g at 4g ns in the 20 ns period
   * - capture
     - 1
     - 0
     - 50 MHz, all in phase

The shift edges are staggered so that at most a quarter of the scan flip-flops switch in any 2 ns window. Chains stay inside their groups, so no shift path runs between clocks that are offset. Functional paths between groups are timed in capture with the clocks in phase.

Memory BIST
-----------

The twelve SRAMs are tested at the core clock by on-chip March C- engines, started and read back through the configuration packets (*Yenisei-XTC interface*, section Memory BIST):

1. Send a BIST start request (opcode 5). The reply has status 0.
2. Poll with status reads (opcode 6) until ``bist_state`` in status word 2 is 3 (done). The test takes about 5,200 cycles once the ring has drained.
3. Read ``bist_fail`` in status word 3: bits 2p and 2p+1 are partition p's SRAMs A and B, bits 8 to 11 the capture SRAMs 0 to 3. A set bit marks a failing SRAM.
4. Write every coefficient row again before tones are sent, because the test overwrites the SRAMs.

During the test the canceller accepts no tone and answers every request but status read with status 4.
