Yenisei-XTC test description
============================

``xtc_top`` is tested by full scan in five shift groups and by a memory BIST of its twelve SRAMs, which the chip's test controller starts and reads back with configuration packets. The exact chains, mode settings and packet words are in the generated test description. It is written from the final netlists of both levels and the flow's logs, and the scan shift and BIST simulations take their chains and packets from it (*Yenisei-XTC verification*, section Netlist simulations).

.. list-table::
   :header-rows: 1

   * - item
     - place
   * - generated test description (JSON)
     - ``doc/test/xtc_test_description.json``
   * - generator
     - ``scripts/test_description.py``, make target ``test-description``

The figures below are those of the T12 top netlist with the E4 partition.

Scan chains
-----------

Every flip-flop is a scan flip-flop (sg13g2_sdfrbpq_1 or a drive variant), which loads SCD while SCE is high. SCE of every scan flip-flop is driven from ``scan_en``. Chain c runs from ``scan_in`` bit c to ``scan_out`` bit c. The first flip-flop takes SCD from ``scan_in`` through input buffers, each further one takes SCD from the Q of the one before through buffers and delay cells, and the last drives ``scan_out``. No chain inverts its data or leaves its shift group, so the chains contain no lock-up latches.

.. list-table::
   :header-rows: 1

   * - shift group
     - logic
     - scan clock
     - ``scan_in`` and ``scan_out`` bits
     - flip-flops
     - flip-flops per chain
   * - 0
     - ``u_part_0``
     - ``scan_clk0``
     - 0 to 15
     - 4,983
     - 311 or 312
   * - 1
     - ``u_part_1``
     - ``scan_clk1``
     - 16 to 31
     - 4,983
     - 311 or 312
   * - 2
     - ``u_part_2``
     - ``scan_clk2``
     - 32 to 47
     - 4,983
     - 311 or 312
   * - 3
     - ``u_part_3``
     - ``scan_clk3``
     - 48 to 63
     - 4,983
     - 311 or 312
   * - 4
     - top
     - ``scan_clk4``
     - 64 to 81
     - 6,102
     - 339

The four partitions are one netlist, so chain k of each partition has the same length and the same flip-flops. The generated test description gives, for every chain, its index, shift group, scan clock, length and its first and last flip-flop, a partition's flip-flops with the instance prefix (``u_part_2/...``). The generator traces each chain through the SCD pins and fails when a traced length differs from the one that the flow reported when it stitched the chain.

Clock gates are sg13g2_slgcp_1 cells with their scan enable driven by ``scan_en``, so every gated register shifts. The reset synchronizers are bypassed while ``test_mode`` is high, so ``rst_n`` resets every flip-flop directly in test mode.

Modes
-----

Each group's clock mux selects its scan clock in place of ``clk`` while ``test_mode`` is high. ``clk`` must be stopped while ``test_mode`` is high, and the scan clocks must be stopped while it is low.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - ``clk``
     - scan clocks
   * - shift
     - 1
     - 1
     - 1
     - stopped
     - 50 MHz, rising edge of group g at 4g ns in the 20 ns period
   * - capture
     - 1
     - 0
     - 1
     - stopped
     - 50 MHz, all in phase
   * - functional
     - 0
     - 0
     - 1
     - 117.76 MHz
     - stopped

Every scan clock is high for the first half of its period. The shift edges are staggered so that at most a quarter of the scan flip-flops switch in any 2 ns window. Since no chain leaves its group, no shift path runs between clocks that are offset. Functional paths between groups are timed in capture with the clocks in phase. In shift they are given one scan period more, because a shifting flip-flop loads SCD and never samples D. A chain's ``scan_in`` and ``scan_out`` bits are constrained against its group's scan clock with 8 ns outside the chip.

The capture pulse comes at least one scan period (20 ns) after the last shift edge of every group, with ``scan_en`` low and settled, and the next shift period starts at least one scan period after the capture pulse. The capture constraints time every path over a full period from an in-phase launch, whereas a capture period started right after a shift period would pulse only 4 ns after group 4's last shift edge.

Capture mode can be held for any number of scan periods. The block then works as in functional mode on the scan clocks, with ``rst_n`` acting on every flip-flop directly.

``rst_n`` must be held low for at least 4 cycles of ``clk``, and in test mode for at least 4 cycles of every scan clock.

Memory BIST
-----------

The BIST runs in functional mode at the core clock, with ``rst_n`` released. Every SRAM runs a March C- test through its BIST port once no tone is left inside (*Yenisei-XTC interface*, section Memory BIST). The controller sends one-word request packets on ``cin_`` and reads the replies on ``cout_``:

.. list-table::
   :header-rows: 1

   * - step
     - request on ``cin_``
     - reply on ``cout_``
   * - start
     - BIST start, ``50000000``
     - ``50000000`` (status 0)
   * - poll, every 256 cycles
     - status read, ``60000000``
     - ``60000000`` and status words 1 to 3
   * - done
     - none
     - status word 2 bits 3:2 (``bist_state``) read 3

``bist_state`` reads 1 while tones drain and 2 while the SRAMs are tested. In both states a request other than a status read is answered with status 4 if it passes the opcode, length and range checks, so a second BIST start gets ``54000000``. Once ``bist_state`` is 3, bits 11:0 of status word 3 (``bist_fail``) hold one bit for each SRAM, set if that SRAM failed:

.. list-table::
   :header-rows: 1

   * - ``bist_fail`` bit
     - SRAM
   * - 2p
     - SRAM A of partition p
   * - 2p+1
     - SRAM B of partition p
   * - 8 to 11
     - capture SRAMs 0 to 3

After a reset followed by this sequence alone, the final status read is answered with the words below. The controller compares them under the mask, because status word 1 counts earlier traffic and status word 2 carries the capture and ring state as well.

.. list-table::
   :header-rows: 1

   * - reply word
     - pass
     - SRAM with bit k failing
     - mask
   * - 0 (header)
     - ``60000000``
     - ``60000000``
     - ``ffffffff``
   * - 1
     - ``00000000``
     - ``00000000``
     - ``00000000``
   * - 2
     - ``0000000c``
     - ``0000000c``
     - ``0000000c``
   * - 3
     - ``00000000``
     - bit k set
     - ``00000fff``

In the BIST simulation of the T12 top netlist with the E4 partition, every one of its 13 runs read ``bist_state`` done at the status read 5,345 cycles after the start request was offered, which bounds the test at 5,345 cycles of ``clk`` (45 us) once no tone is inside. Tones still inside add the time they take to drain. The test overwrites every SRAM word, so the coefficients must be written again before tones are sent.
