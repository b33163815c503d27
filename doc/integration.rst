Yenisei-XTC integration
=======================

``xtc_top`` is the upstream Gauss-Seidel crosstalk canceller of a 16-port VDSL2 line card, built in IHP SG13G2 for a core clock of 117.76 MHz. It takes the received tones from the FFT block on ``tin_``, passes the cancelled tones to the demapper on ``tout_`` and is configured through packets on ``cin_`` and ``cout_``, as given in *Yenisei-XTC interface*. The block is an L inside a bounding box of 4762.56 x 4766.58 um. Its northeast quarter, the notch, runs from (2488.32, 2491.02) to (4762.56, 4766.58) and is left to the FFT block. In the routed database of run T18 the notch holds no cell or supply shape of the block and is blocked on every layer. The L holds the top's logic, four capture SRAMs and four instances of the hardened partition ``xtc_part``, whose outline is 1569.12 x 1273.86 um. Partitions 1 and 0 lie along the south edge in R0 and partitions 2 and 3 along the west edge in R270. Signals are routed on Metal2 to TopMetal1 and the supply grid runs on TopMetal2, so the chip routes nothing over the L. Coordinates in this document are in um from the southwest corner of the bounding box.

Runs E4 (the partition) and T18 (the top) named below were made again by rebuilds R1 and R2, each ``make signoff`` from an empty build folder, with the same final netlists; the views of release 1.0 come from R1, whose netlists and views R2 gave again with the same digests, and figures that R1 measured differently say so.

Views
-----

``make handoff`` builds the views for chip integration into ``build/handoff``, after ``make signoff``. They are generated from the routed levels and are not committed, and the target refuses a database, layout or partition view that the sign-off run did not read. Each level is taken from its ECO database, the last variant of its flow, and the parasitics come from the extraction of the level's sign-off run. The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, with the SRAMs' views at -55 C).

.. list-table::
   :header-rows: 1
   :widths: 16 26 34 24

   * - view
     - file
     - made by
     - from
   * - layout
     - ``xtc_top.gds``
     - the flow's GDS step, which merges the partition's GDS and the capture SRAMs' into the top
     - ``build/xtc_top/results/ihp-sg13g2/xtc_top/eco``
   * - partition abstract
     - ``xtc_part.lef``
     - ``write_abstract_lef`` in the partition's views step, with R90 symmetry added for the rotated instances
     - ``build/xtc_part/results/ihp-sg13g2/xtc_part/eco``
   * - partition timing
     - ``xtc_part_slow.lib``, ``xtc_part_typ.lib``, ``xtc_part_fast.lib``
     - ``write_timing_model`` in the partition's views step, one session a corner, functional mode, routed parasitics, no source latency
     - ``build/xtc_part/results/ihp-sg13g2/xtc_part/eco``
   * - top abstract
     - ``xtc_top.lef``
     - ``write_abstract_lef``, with each layer's cover cut to the L and the L given as the OVERLAP outline, so that the notch is free for the FFT block
     - ``build/xtc_top/results/ihp-sg13g2/xtc_top/eco``
   * - top timing
     - ``xtc_top_slow.lib``, ``xtc_top_typ.lib``, ``xtc_top_fast.lib``
     - ``write_timing_model``, one session a corner, functional mode, the sign-off parasitics of the corner, propagated clocks, no source latency, the partitions by their Liberty
     - ``build/xtc_top/results/ihp-sg13g2/xtc_top/eco``
   * - gate netlists
     - ``xtc_top.v``, ``xtc_part.v``
     - the netlist that each level's sign-off run wrote from its database, antenna diodes included (the flow's own netlist leaves them out)
     - the ECO databases of both levels
   * - parasitics
     - ``xtc_top_slow.spef``, ``xtc_top_typ.spef``, ``xtc_top_fast.spef`` and the same three of ``xtc_part``
     - the sign-off run's extraction, one SPEF a corner
     - ``build/signoff/xtc_top/parasitics``, ``build/signoff/xtc_part/parasitics``
   * - constraints
     - ``xtc_top_func.sdc``, ``xtc_top_bist.sdc``, ``xtc_top_shift.sdc``, ``xtc_top_capture.sdc`` and the same four of ``xtc_part``
     - the mode's constraints read on the routed database and written out as plain SDC by ``write_sdc``, with the reference pin of every port budget named, so that no other file is read. Each file starts with ``set_units``, because ``write_sdc`` states none
     - the ECO databases of both levels
   * - manifest
     - ``MANIFEST``
     - each view with how it was made, and the checksums of both databases and of every file
     -

The Liberty views are characterized in functional mode (``test_mode`` 0), so they cover func and bist. Shift and capture are timed on the netlists and SPEF with the mode's SDC. The top's netlist instantiates the partition as ``u_part_0`` to ``u_part_3``. Timing across both levels links the partition's netlist under each of the four instances and reads its SPEF under each, as the project's flat timing does (*Yenisei-XTC verification*, section Timing across the levels). The top's SDC names its ports, its own leaf pins and the partitions' pins. Exceptions name a partition pin only with ``-through``, because on the flat netlist the pin is hierarchical and OpenSTA drops it from ``-from`` and ``-to``. The shift mode's multicycle paths into the partitions' ring and control inputs therefore hold in both views, ending at the pin where the partition is a Liberty macro and at the register behind it on the flat netlist. ``make handoff`` refuses constraints that name a partition pin otherwise, and the project's flat timing reads the files as they are handed off, so they apply to the flat hierarchy unchanged.

Two descriptions for the chip are generated into the repository itself:

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - file
     - made by
     - contents
   * - ``doc/pins/xtc_top_pins.csv``
     - ``scripts/pin_order.py``
     - every signal pin of the routed top with its layer, edge and shape; CI holds the file to the pins of the top's floorplan, and the floorplan check to the placed top
   * - ``doc/test/xtc_test_description.json``
     - ``scripts/test_description.py``
     - scan chains with their lengths, first and last flops, the scan protocol and the memory BIST sequence

Ports
-----

Every port but ``rst_n`` is timed against the clock at the block's registers. The input and output delays of the SDC are referenced to the clock pin of the register nearest the mean arrival of the clock (``-reference_pin``). For an input the budget is the time that the chip may take from that edge to the port, and for an output the time that the chip needs from the port to its register at the next edge. Minimum delays are 0 on every port. The SDC drives every input with an sg13g2_buf_4 and loads every output with 25 fF, so a neighbour with a weaker driver or a longer wire needs a buffer near the pin. Cells and nets are derated by 5% for on-chip variation.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 22 16 18

   * - ports
     - dir
     - width
     - budget, func and bist
     - budget, shift and capture
     - edge
   * - ``tin_valid``, ``tin_data``, ``tin_sos``, ``tin_sync``

       The specified latency needs the four beats of a tone in consecutive cycles.
     - in
     - 1, 128, 1, 1
     - 3.4 ns
     - 8.0 ns
     - notch, west and south
   * - ``tin_ready``
     - out
     - 1
     - 3.4 ns
     - 8.0 ns
     - notch, south
   * - ``tout_valid``, ``tout_data``, ``tout_sos``, ``tout_sync``
     - out
     - 1, 128, 1, 1
     - 4.2 ns
     - 8.0 ns
     - west, north of partition 3
   * - ``tout_ready``
     - in
     - 1
     - 4.2 ns
     - 8.0 ns
     - west, north of partition 3
   * - ``cin_valid``, ``cin_data``, ``cin_last``, ``cout_ready``
     - in
     - 1, 32, 1, 1
     - 4.6 ns
     - 8.0 ns
     - south
   * - ``cin_ready``, ``cout_valid``, ``cout_data``, ``cout_last``
     - out
     - 1, 1, 32, 1
     - 4.6 ns
     - 8.0 ns
     - south
   * - ``clk``
     - in
     - 1
     - clock
     - stopped
     - south
   * - ``rst_n``
     - in
     - 1
     - 3.40 ns from the edge at the ``clk`` port, one period to the synchronizers, no hold check
     - held high in shift, 8.0 ns in capture
     - south
   * - ``scan_clk0`` to ``scan_clk4``
     - in
     - 1 each
     - stopped
     - clocks
     - south
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - 3.40 ns, constant
     - constant
     - south
   * - ``scan_in``
     - in
     - 82
     - bounded to 20 ns
     - 8.0 ns
     - south
   * - ``scan_out``
     - out
     - 82
     - not timed
     - 8.0 ns
     - south

The budgets of 3.40 and 8.0 ns are 40% of the period of ``clk`` and of the scan clocks. In shift and capture each ``scan_in`` and ``scan_out`` bit is timed against its shift group's scan clock and every other port against ``scan_clk4``. In func and bist the chains do not shift, so ``scan_out`` has no timed path and ``scan_in`` only a bound of one scan period to the chain heads.

``test_mode`` and ``scan_en`` are set by case analysis in every mode's SDC, so sign-off times no path from them. Placement and repair gave both an input delay of 8.0 ns against ``scan_clk4``, so the tester must settle them within 8.0 ns of an edge of ``scan_clk4``.

Pin order
---------

The pins below are those of the committed pin list, which the floorplan check held to the routed database of run T18 (all 507 alike within 0.005 um). Positions are pin centres along the edge. Each pin is a shape of 0.20 x 1.00 um on Metal2 or 1.00 x 0.20 um on Metal3, inside the outline against the edge, and every pin is placed FIRM. The bits of a bus run in ascending order in the direction given.

.. list-table::
   :header-rows: 1
   :widths: 22 38 18 10 12

   * - edge
     - pins in order
     - first to last (um)
     - layer
     - pitch (um)
   * - notch, west edge (x = 2488.32), northwards
     - ``tin_data[0]`` to ``tin_data[65]``
     - y 2511.18 to 2674.98
     - Metal3
     - 2.52
   * - notch, south edge (y = 2491.02), eastwards
     - ``tin_data[66]`` to ``tin_data[127]``, ``tin_ready``, ``tin_sos``, ``tin_sync``, ``tin_valid``
     - x 2508.48 to 2633.28
     - Metal2
     - 1.92
   * - west edge (x = 0), northwards
     - ``tout_data[0]`` to ``tout_data[127]``, ``tout_ready``, ``tout_sos``, ``tout_sync``, ``tout_valid``
     - y 4614.54 to 4724.58
     - Metal3
     - 0.84
   * - south edge (y = 0), eastwards
     - ``cin_data[0]`` to ``cin_data[31]``, ``cin_last``, ``cin_ready``, ``cin_valid``, ``cout_data[0]`` to ``cout_data[31]``, ``cout_last``, ``cout_ready``, ``cout_valid``
     - x 70.08 to 202.56
     - Metal2
     - 1.92
   * - south edge, continued
     - ``rst_n``, ``clk``, ``scan_clk0`` to ``scan_clk4``, ``test_mode``, ``scan_en``
     - x 204.48 to 219.84
     - Metal2
     - 1.92
   * - south edge, continued
     - ``scan_in[0]`` to ``scan_in[81]``, ``scan_out[0]`` to ``scan_out[81]``
     - x 221.76 to 534.72
     - Metal2
     - 1.92

The two runs of ``tin_`` pins start 20.16 um from the notch's inner corner at (2488.32, 2491.02), so the FFT block faces them on its west and south sides near that corner. The south-edge pins lie in the corner square, with ``clk`` at x 206.40. The full list with every pin's shape is the generated pin list above.

Clocks, reset and modes
-----------------------

The block has one functional clock, ``clk``, and five scan clocks, one for each shift group. Groups 0 to 3 are partitions 0 to 3 and group 4 is the top's logic outside them. Each group has a clock mux in the top, an sg13g2_mux2_2 that passes ``clk`` while ``test_mode`` is low and the group's scan clock while it is high. The muxes of groups 0 to 3 sit at their partitions' clock pins and drive an sg13g2_buf_16 at the pin. Group 4's mux sits beside its two trunks' last buffers, 144 um from the centroid of the top's 6,102 registers in run T18, and is fixed there after the clock tree is built. Every mux input is fed from its port on the south edge through a trunk of its own, with an sg13g2_buf_16 every 400 um.

.. list-table::
   :header-rows: 1

   * - group
     - logic
     - scan clock
     - mux
     - lower left of the mux, run T18
   * - 0
     - partition 0
     - ``scan_clk0``
     - ``u_clock_mux_0.u_cell``
     - (4128.48, 1311.66)
   * - 1
     - partition 1
     - ``scan_clk1``
     - ``u_clock_mux_1.u_cell``
     - (2529.60, 1311.66)
   * - 2
     - partition 2
     - ``scan_clk2``
     - ``u_clock_mux_2.u_cell``
     - (1311.84, 1908.90)
   * - 3
     - partition 3
     - ``scan_clk3``
     - ``u_clock_mux_3.u_cell``
     - (1311.84, 3507.84)
   * - 4
     - top
     - ``scan_clk4``
     - ``u_clock_mux_4.u_cell``
     - (1931.52, 2691.36)

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - clocks
   * - func
     - 0
     - 0
     - released
     - ``clk`` running, scan clocks stopped
   * - bist
     - 0
     - 0
     - released
     - as func, with the BIST engines running
   * - shift
     - 1
     - 1
     - high
     - ``scan_clk0`` to ``scan_clk4`` at 50 MHz, group g's rising edge 4g ns after group 0's, ``clk`` stopped
   * - capture
     - 1
     - 0
     - from the tester
     - ``scan_clk0`` to ``scan_clk4`` in phase, ``clk`` stopped

The shift edges are staggered so that no 2 ns window holds the edges of more than 25% of the scan flops. Runs T12, T14 and T18 with E4 read 23.4% at both corners, in the window that holds the top's 6,102 scan flops. Chains stay inside their groups, so every scan path has a single clock, and the functional paths between groups are given one scan period more in shift (*Yenisei-XTC specification*, section Clocks, resets and modes).

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer in the top and one in each partition, each on its group's clock. It must be held low for at least 4 cycles of ``clk``, and in test mode of each scan clock (*Yenisei-XTC interface*, section Reset). The SDC bounds the path from the port to the five synchronizers to one period without clock latency and checks no hold, so that a release reaches all of them in the same cycle. In test mode the synchronizers are bypassed and ``rst_n`` resets every flop directly. A reset loses the coefficients and the capture contents, which must be written again before tones are sent.

The chip must provide:

- ``clk`` at 117.76 MHz (8.4918 ns). The views carry no source latency (0 in the Liberty and in the SDC), so the chip adds its own up to the port. The block's latency from the port to its registers is in the Liberty's arcs.
- Clock sources whose jitter fits inside the uncertainty that the block was signed off with, 0.25 ns for setup and 0.05 ns for hold on ``clk`` and 0.6 ns and 0.05 ns on the scan clocks.
- The five scan clocks from one tester source, with the edges of the mode table. The capture SDC takes the five edges as arriving together at the ports, and capture hold has 0.052 ns of slack at the fast corner in run T18, so the chip must time its skew between the five ports with the block's capture SDC.
- ``clk`` stopped while ``test_mode`` is high, and the scan clocks stopped while it is low. The muxes are plain cells, so every clock must be stopped while ``test_mode`` changes, to avoid a glitch into every shift group.
- A release of ``rst_n`` within its budget in the table of ports, and ``rst_n`` held high while the chains shift, because the staggered edges leave the five groups no common window.

Supply
------

Each rail has five taps on TopMetal2: three on the west edge and two on the north edge. A tap is a pin of 26 um along the edge and 10 um deep. The west taps feed the east-west straps over the south arm, and a TopMetal1 spine of each rail under those straps at the west edge shares each tap's current among all of its rail's straps. The north taps feed the bars along the north edge, from which the north-south straps over the west arm are fed, and the west arm's straps are also joined at their south end to the south arm's straps. Positions are the tap centres, read from the routed database of rebuild R6.

.. list-table::
   :header-rows: 1

   * - rail
     - west edge (x 0 to 10), centre y
     - north edge (y 4756.58 to 4766.58), centre x
   * - ``VDD``
     - 257.04, 710.64, 1164.24
     - 326.08, 1535.68
   * - ``VSS``
     - 294.84, 748.44, 1202.04
     - 666.28, 2405.08

Static drop
~~~~~~~~~~~

The block's budget for static drop is 2% of the supply on each rail at 1.25 times the power of each workload, which is 1.6% at the workload's own power. The block takes 0.8% of it in the partition, from its TopMetal1 supply pins to its cells, and 0.8% in the top, from the taps to the partitions' pins and the top's cells. Each level was solved with ideal supplies at its pins: the partition at its TopMetal1 pin shapes, and the top at its five taps of each rail held at one voltage. The remainder of the 1.6% is the chip's, from its supply to the taps.

The top's functional run counts each partition with the 55.06 mW of the partition's functional run over the power window, and its shift run with the partition's shift figure. Both levels' figures below are from rebuild R7, whose top is fed from the five taps a rail.

.. list-table::
   :header-rows: 1

   * - rail, workload
     - partition
     - top
     - block
     - left to the chip
   * - ``VDD``, func
     - 0.234%
     - 0.661%
     - 0.90%
     - 0.70%
   * - ``VSS``, func
     - 0.234%
     - 0.653%
     - 0.89%
     - 0.71%
   * - ``VDD``, shift
     - 0.117%
     - 0.549%
     - 0.67%
     - 0.93%
   * - ``VSS``, shift
     - 0.117%
     - 0.531%
     - 0.65%
     - 0.95%

The partition's functional run gives 0.234% on ``VDD``, its worse rail, and its shift run 0.117%, each taken for both rails. The top's worst drop lies at partition 0's supply pins on both rails in the functional workload, at the far end of the south arm from the west taps, and in the shift workload beside the capture SRAMs under the notch's corner on ``VDD`` and at partition 0 on ``VSS``. The functional workload on ``VDD`` sets the chip's limit, 1.6% - 0.661% - 0.234% = 0.70% (8.4 mV of 1.2 V) from its supply to any tap at the workload's own power. Because the top was solved with all taps of a rail at one voltage, the limit holds at every tap.

Power
~~~~~

Power is taken at the typical corner with each instance's activity from the bench's workloads: the functional workload sends one tone every 64 cycles with full-scale random samples and coefficients and is counted over its power window (*Yenisei-XTC verification*, section Functional power workload), and the shift workload shifts LFSR patterns through every chain with the scan clocks staggered. The top's figure is that of the whole block, its four partitions included. At 1.2 V the functional figure of rebuild R7, 271.1 mW, is a current of about 226 mA in each rail, and the shift workload's 224.1 mW about 187 mA.

.. list-table::
   :header-rows: 1

   * - level
     - func
     - shift
     - run
   * - ``xtc_top``, whole block, each partition at its own run's figure
     - 271.1 mW
     - 224.1 mW
     - R7
   * - ``xtc_part``, one instance
     - 55.1 mW
     - 43.5 mW
     - R7

Antennas
--------

Each level's flow repairs antennas against the technology LEF's cumulative ratio of 200. That check reads a partition at the top only through its abstract, and an SRAM only through its LEF, so it sees neither the wire on the other side of a partition pin nor the SRAM's own wiring behind its pins, which takes up to 41% of the ratio. Both levels' ECOs therefore place an ``sg13g2_antennanp`` beside each gate at such a boundary, so that the gate is covered whatever is routed on the other side:

.. list-table::
   :header-rows: 1

   * - where
     - diodes
     - rebuild R7
   * - partition, beside every gate that an input port drives (``clk`` aside)
     - within 30 um of the gate
     - 265 a partition
   * - partition, beside every SRAM input that a logic cell drives, the functional address and enables aside
     - within 80 um of the pin, behind the SRAM's 40 um halo
     - 282 a partition
   * - top, beside every capture SRAM input that a logic cell drives
     - within 50 um of the pin
     - 356, at most 34.0 um off
   * - top, beside every partition input pin that the top drives and every top gate that a partition output drives (placed before global routing)
     - within 50 um of the pin
     - 1,311

The links between facing partitions cross a channel without rows, so the diodes behind the receiving partition's pins are their only ones. The partition's ``A_ADDR``, ``A_MEN``, ``A_WEN`` and ``A_REN`` get no diode, because the diodes come after the ECO's timing repair and the address path holds the partition's least setup slack. Their ratios are left to the flow's repair.

The top's own input ports carry no diode. A chip wire into them ends on the gate of the port's input buffer, so the chip's antenna check must include those gates with the chip's wiring.

The kit's antenna deck counts a driver as protection even where only a higher metal joins it to the gate. With the deck changed so that a diode or driver counts only at the layers whose metal joins it, R6's merged top GDS, before these diodes, has 57 nets above the ratio of 200, up to 1182 at the ring inputs of partitions 1 and 3. R7's final partition GDS has two gates at 201.0 and 202.7, and R7's final merged top GDS four, those two and two top gates at 200.1 and 200.2, none above the 220 that the sign-off command's notes allow (*Runs*, record *Rebuild R7*).

A partition output's own wire can also load the top's gate: inside the partition it may reach the pin on Metal2 and Metal3 away from its driver, and a top diode that the router joins above those layers does not count there. In R7's first top round one such gate read 316.5 on Metal3 (``partition_output_22810/A``, ``ctl_rsp_data[117]`` from partition 1) with 30 um of top wire. The second round gives that buffer the gate of an ``sg13g2_buf_8``, from a list of pins in ``flow/xtc_top.mk`` that the strict deck produced; the list is written for this layout, and the hook stops the flow if a listed pin is missing. A diode beside each partition output inside the partition would cover such pins by construction, and is not built.

Scan and memory BIST
--------------------

Every flip-flop is a scan flop on one of 82 chains, and no chain leaves its shift group.

.. list-table::
   :header-rows: 1

   * - group
     - logic
     - scan clock
     - chains
     - ``scan_in`` and ``scan_out`` bits
     - flops per chain
   * - 0
     - partition 0
     - ``scan_clk0``
     - 16
     - 0 to 15
     - 311 to 312 (E4)
   * - 1
     - partition 1
     - ``scan_clk1``
     - 16
     - 16 to 31
     - 311 to 312 (E4)
   * - 2
     - partition 2
     - ``scan_clk2``
     - 16
     - 32 to 47
     - 311 to 312 (E4)
   * - 3
     - partition 3
     - ``scan_clk3``
     - 16
     - 48 to 63
     - 311 to 312 (E4)
   * - 4
     - top
     - ``scan_clk4``
     - 18
     - 64 to 81
     - 339 (T18)

A pattern is shifted in with ``test_mode`` and ``scan_en`` high, ``rst_n`` high, ``clk`` stopped and the scan clocks staggered, which takes 339 scan periods for the longest chain of run T18. ``scan_en`` then goes low for the capture, with the scan clocks in phase, and the response is shifted out while the next pattern is shifted in. The netlist simulation of run T18 with E4 shifted a pattern through all 82 chains, each with the length logged at stitching.

The twelve SRAMs are tested at ``clk`` in functional mode by March C- engines. The test is started by a BIST start packet (opcode 5) on ``cin_`` and read back with status reads (opcode 6) until ``bist_state`` is done, after which ``bist_fail`` marks any failing SRAM. The test overwrites every SRAM word. The chains, their lengths and first and last flops, the protocol and the BIST sequence with its request and reply words are in the generated test description, and the procedure for the chip's test controller is in *Yenisei-XTC test description*.

Sign-off status
---------------

Rebuild R7, both levels with their antenna diodes, gives SIGNOFF PASS for the partition in both workloads, ``xtc_part`` and ``xtc_part-shift``, and SIGNOFF OPEN for the top in both workloads, ``xtc_top`` and ``xtc_top-shift``, with only the exception check's path count open, a fault of the command's search. The strict antenna deck, run by hand on R7's final merged top GDS, finds no gate above 220. The routed partition's utilization misses the floorplan check by 0.4 points. The README's table gives the figures and their runs.
