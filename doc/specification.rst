Yenisei-XTC specification
=========================

Yenisei-XTC is the upstream crosstalk canceller of a 16-port vectored VDSL2 line card. It takes one tone at a time from the FFT, removes the crosstalk between the 16 lines with two Gauss-Seidel sweeps, applies the inverse diagonal and passes the tone to the demapper. It runs at 117.76 MHz (8.4918 ns), ten thirds of the 35.328 MHz sample clock, and sustains one tone every 64 cycles, which is 460 tones in a 4 kHz symbol against the roughly 440 upstream tones of profile 8b.

The design is a top level, ``xtc_top``, and one hardened partition, ``xtc_part``, placed four times in a ring. Partition p owns lines 4p to 4p+3. The ports, packets and registers are given in *Yenisei-XTC interface*.

Function
--------

A tone carries the received samples y_0 to y_15. Line k holds a coefficient row for every group of 16 tones: the crosstalk coefficients g_kj (j not equal to k) and the inverse diagonal dinv_k.

The sweeps run on received-domain estimates z = D x, where D is the direct channel. The iteration starts from z = y. Each line k in turn computes

    z_k = y_k - sum over j != k of g_kj z_j

with the newest z_j that exists at that moment: for j < k the value of the current sweep, for j > k the value of the previous sweep, or y_j on the first sweep. The lines are taken in the order 0 to 15 on each of two sweeps. After the second sweep, line k delivers x_k = dinv_k z_k.

Substituting z = D x and g_kj = h_kj / h_jj shows that this is the same iteration as normalizing y by the inverse diagonal first and then sweeping on x. It is used because a partition then needs no other partition's diagonal before the first sweep: a line that has not been updated yet is represented by its own received sample.

Fixed-point formats
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - y, z, x (each of I and Q)
     - 16-bit two's complement integer
   * - g_kj, dinv_k (each of I and Q)
     - 16-bit two's complement, 14 fractional bits (range -2 to 2 - 2^-14)
   * - product g z
     - exact, 33 bits with 14 fractional bits for each of I and Q
   * - lane accumulator
     - exact, 38 bits

The complex product of c = (c_r, c_i) and v = (v_r, v_i) is (c_r v_r - c_i v_i, c_r v_i + c_i v_r), computed exactly. For each line the 15 products are summed exactly, in any order, since the sum is exact. With S the exact sum, each component of the new estimate is

    z = sat16( floor( (y * 2^14 - S + 2^13) / 2^14 ) )

that is, round half up to an integer, then saturate to -32768 to 32767. The output is x = sat16( floor( (dinv z + 2^13) / 2^14 ) ) for each component, with the same rounding and saturation. No intermediate value is rounded or saturated, so the result does not depend on the number of lanes or on the order of the terms.

Tones with an index of 448 and above use g = 0 and dinv = 1 (16384 + 0j), so x = y.

The reference model (``model/xtc_model.py``) computes exactly this, and the testbench compares every output sample with it.

Ring and sweeps
---------------

The estimate vector of a tone is four 128-bit beats, beat b holding z of lines 4b to 4b+3. It visits partitions 0, 1, 2 and 3 on the first sweep, returns through the exit stage, the return path and the entry to partition 0, and visits the four partitions again on the second sweep. The four partitions therefore work on different tones at once.

A visit is the work of one partition on one tone: it updates the partition's four lines in order. On the first sweep a partition's own beat holds y of its lines; it is kept in the y store until the second visit, where it is needed again as y_k.

On the second sweep the later partitions still need z, and the output needs x. A partition therefore sends its four new z values in its own estimate beat, as on the first sweep, and its four x values in an output beat (header kind 1). Later partitions pass output beats on unused. Partition 3 sends no estimate beat on the second sweep, so that only the four output beats of the tone reach the exit stage, in the order 0 to 3.

Beats on each link
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - link
     - first sweep
     - second sweep
   * - entry to partition 0
     - 4 estimate beats (y)
     - 4 estimate beats
   * - partition p to p+1
     - 4 estimate beats
     - 4 estimate beats and p+1 output beats
   * - partition 3 to exit
     - 4 estimate beats
     - 4 output beats

The largest is 7 beats, from partition 2 to partition 3. The sender marks its last beat of a tone with the header bit last: its own estimate beat on the first sweep, its own output beat on the second.

Forwarding and order
~~~~~~~~~~~~~~~~~~~~

A partition holds two tones: the one it computes and the next one, which it receives. Each has an estimate set of 16 entries. The beats of one tone never mix with those of another on a link: every beat of tone T crosses a link before any beat of the next tone.

A partition forwards a tone's other beats (the estimate beats of other partitions' lines and the output beats it received) when its visit of that tone starts, and forwards any of them that arrive later as they arrive. It sends its own estimate beat when its last line is final, and its own output beat when its last normalization is final. It starts forwarding the next tone only after the last beat of the current one has gone. Forwarding only from the start of a visit is what keeps a partition at two tones: the downstream partition cannot receive tone T before it has finished receiving T-1, and it starts computing T-1 only after computing T-2.

Early start
~~~~~~~~~~~

A visit can start before the upstream partition's own beat has arrived. The visit starts once the tone's set holds every estimate beat but the upstream partition's (partition p-1, or partition 3 for partition 0). Each line takes the upstream partition's lines last, and the sequencer stops issuing in any cycle in which a term needs a beat that has not arrived.

Partition schedule
------------------

LANES complex multiply-accumulate lanes work on the same line in every cycle. One slot is one lane in one cycle. The terms of line k are numbered by position q = 0 to 14, term q using j = (k + 1 + q) mod 16, so that the previous line (j = k - 1) is the last term and the upstream partition's four lines are the last four terms of line 0 of the partition.

A line has a normalization slot (NORM) in slot 4 LANES + LANES - 1, that is, in cycle 4 and the last lane. Line 0 of every visit has one. Lines 1 to 3 have one on the second sweep only, where it normalizes the previous line: x of line l-1 is computed in line l's NORM slot. The terms fill the other slots in position order. A line lasts ceil(n / LANES) cycles, with n = 15 terms plus one for a NORM slot.

.. list-table::
   :header-rows: 1

   * - LANES
     - line cycles, sweep 1
     - line cycles, sweep 2
     - visit, sweep 1
     - visit, sweep 2
     - cycles per tone
   * - 2
     - 8
     - 8
     - 32
     - 32
     - 64
   * - 3
     - 6 (line 0), 5
     - 6
     - 21
     - 24
     - 45

At LANES 2 each line is: cycles 0 to 3 terms q0 to q7, cycle 4 term q8 and NORM, cycles 5 to 7 terms q9 to q14. The free NORM slot of a first-sweep line is idle.

Pipeline and the one-cycle finalize
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A term issued in cycle c has its SRAM address and estimate index presented in cycle c, its coefficient and operand registered at the end of c+1 (the coefficient at the SRAM's pins), its product in two multiply stages, and is subtracted from the lane's accumulator at the end of c+4. A line's first term loads lane 0's accumulator with y_k * 2^14 + 2^13 and every other lane's with zero, so after a line's last issue cycle e the finalize stage in cycle e+5 only adds the lanes' accumulators, drops the 14 fraction bits, saturates (bits 39 to 29 of the sum must all be equal) and writes z_k into the estimate set at the end of e+5. A term issued in cycle e+5 reads it in its operand stage e+6. Since a line's last issue cycle is the cycle before the next line starts, the earliest slot that can use the previous line's result is cycle 4 of the next line. That is where the previous line's term (q14 at cycle 7, or cycle 5 at LANES 3) and its normalization (NORM, cycle 4) lie.

A NORM slot uses the lane's multiplier with dinv_k in place of a coefficient, and its product goes to a separate rounding path in the finalize stage rather than to the accumulator, so it never meets a line's finalize. dinv_k is stored at position 15 of line k's row, in the upper half of word 7; the word is read anyway for term q14, and its upper half is kept in the dinv register for the NORM slot that follows. The NORM slot therefore reads no SRAM.

The last normalization
~~~~~~~~~~~~~~~~~~~~~~

The last line of a second-sweep visit has no NORM slot in its own visit. Its normalization is pending from the end of the visit (cycle E, the cycle after the last issue) and can be issued from cycle E+4. If a visit starts in cycles E to E+4, the pending normalization takes the NORM slot of that visit's line 0, in cycle 4 of the visit, which is E+4 or later. Otherwise the sequencer issues it alone in cycle E+4. A second-sweep visit starts only after the previous output beat has been sent, since there is one output beat register.

At LANES 2, with visits back to back, the last normalization of tone T is issued in cycle 36 of T's visit and its x is final in cycle 41.

Coefficient memory
~~~~~~~~~~~~~~~~~~

Each partition has two RM_IHPSG13_1P_512x64_c2_bm_bist, A and B. A row (line l of the partition, group g) is 8 words; word w holds positions 2w (bits 31:0) and 2w+1 (bits 63:32). Word w of line l's row is in SRAM (w + l) mod 2 at address 16g + 4l + (w >> 1). Each SRAM holds 448 of its 512 words.

Every cycle reads at most two consecutive words of one row, which lie in different SRAMs, so no lane count in the accepted range meets a conflict. At LANES 2, cycles 0 to 4 of a line read one word and cycles 5 to 7 two. A coefficient write or read from the control port uses an SRAM in a cycle that the lanes leave free.

Read data are captured by registers at the SRAM's pins with no logic between, because the access takes 6.48 ns of the 8.49 ns period at the slow corner. ``A_DLY`` is tied to 1. For tones without a group, the coefficient and dinv operands are forced after those registers.

Coefficient writes against tones
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of a row of group g is held at the partition until no tone of group g is between the start of its first visit and the end of its second visit there (the y store, the current second-sweep visit and a pending last normalization are checked). From then until word 7 is written, no tone of group g starts a first visit. Each tone therefore reads the row entirely old or entirely new on both sweeps.

When the tones of a group follow each other closely, as in short symbols at full rate, some tone of the group can always be between its two visits, so the group must first be drained from the ring. The entry to partition 0 admits no new tone of group g from the cycle after the decoder sends word 0 until the cycle after word 7 has been answered, and the tones behind such a tone wait in the input buffer. Word 0 then waits at the partition no longer than the tones of group g already in the ring take to leave it. First visits are not held at the partition for this purpose, because a new tone held there can stand in front of a returning tone of the same group and stop the ring. The partition's own hold from word 0 to word 7 is safe, since it ends when the write does, which needs no tone to move.

Top level
---------

Input and entry
~~~~~~~~~~~~~~~

The tone input stage registers each beat, counts beats and tones, reads ``sos`` and ``sync`` with beat 0, and holds up to two tones. The capture tap writes every fourth tone of a captured symbol into the capture SRAMs as it arrives.

The entry to partition 0 is slotted. A window counter alternates a new-tone window and a return window, each as long as a visit (32 cycles at LANES 2; 21 and 24 at LANES 3). A new tone is admitted only in the first cycle of a new-tone window, and not while a coefficient write of its group is under way (section Coefficient writes against tones). A returning tone is admitted only in the first cycle of a return window. A tone that misses its window waits for the next. While no tone is in the ring the counter is held at the start of a new-tone window, so the first tone of a burst enters at once. At most six tones are in the ring (from admission until the last output beat leaves the exit stage), which is the depth of each partition's y store.

The return trip of a tone at LANES 2 ends in time for the return window 160 cycles after its admission, so partition 0 alternates one new and one returning tone, each visit directly after the other.

Exit, return and output
~~~~~~~~~~~~~~~~~~~~~~~

The exit stage after partition 3 sends first-sweep beats into the return path and second-sweep output beats to the tone output stage. The return path runs along the notch's two edges in register stages about every 1.5 mm. The tone output stage sends the four output beats of each tone on ``tout_`` with ``sos`` and ``sync`` from the header. Backpressure on ``tout_ready`` stops the ring from the exit backwards without losing or reordering a tone.

Link stages
~~~~~~~~~~~

Every ring link is registered at both ends. A stage registers valid, data and header, and drives ready from a flip-flop. Its skid register takes the beat sent in the cycle in which ready falls, so a stage adds one cycle of latency and passes a beat every cycle. The skid data register loads in every cycle in which the skid is empty and the output is held, and only its flag depends on valid, so that valid drives two flip-flops rather than every data bit. Partitions 0 and 1, and 2 and 3, face each other across a channel and are connected directly. The top places three stages between the input stage and partition 0, the corner stage between partitions 1 and 2, and the exit stage after partition 3.

Freedom from deadlock
~~~~~~~~~~~~~~~~~~~~~

The ring is a closed loop: partitions 0 to 3, the exit stage, the return path and the entry, back to partition 0. A tone enters it only at the entry and leaves it only from the exit stage to the tone output stage. A chain of waits can therefore run all the way round through the return path, and freedom from deadlock is argued for the loop as a whole, not for one partition.

A partition holds at most two tones, one in each estimate set. The tone it computes needs nothing from downstream, because all its beats come from upstream and arrive ahead of the next tone's. This is also true of the second visit at partition 0, which can start before partition 3's own beat of the first sweep is back. That beat is the last one of its tone through the exit stage and the return path, and the entry is already sending that tone, so no beat of another tone stands in front of it. A partition is therefore blocked only in sending, when the next partition has no free set, and the blocked tone then holds no set downstream. Partition p+1 frees a set once it has sent every beat of the tone in it.

Suppose that ``tout_ready`` is high and that some tones never move again. The exit stage passes output beats to the tone output stage, so a chain of blocked senders, followed downstream, can only reach a full return path. The return path drains into the entry, whose return window comes every 64 cycles, so the entry is blocked only when partition 0 has no free set. Partition 0 is then full and blocked in sending to partition 1, which must be full as well, and so on to partition 3. The four partitions would hold eight different tones and the entry a ninth. The entry admits a new tone only while fewer than six tones are in the ring (from admission until the last output beat leaves the exit stage), so this loop of waits can never close and every tone reaches the output. While ``tout_ready`` is low, the waits end at ``tout_ready``, outside the ring, and the ring moves again when it rises.

Latency
-------

Latency is counted from a tone's first input beat to its last output beat, without contention: tones one every 64 cycles, the four beats of each in consecutive cycles, ``tout_ready`` high and no coefficient write under way. The derivation at the chosen LANES is in section Size and latency, with the figure measured by the workload run of the testbench.

A tone that finds the ring empty is admitted at once, whatever the time since the last tone, because the window counter waits at the start of a new-tone window while the ring is empty. Its latency is then the derived figure. In a stream of one tone every 64 cycles that starts into an empty ring, every later tone arrives at the same point of the window as the first and has the same latency. A tone that arrives while other tones are in the ring and after its new-tone window has begun waits for the next new-tone window, up to 63 cycles, because partition 0 serves a returning tone in between. That wait is contention, so it is not counted against the latency limit, and neither is the wait of a tone held at the entry during a coefficient write.

Gaps between the beats of a tone, and coefficient writes, delay that tone and the tones around it. A tone is admitted with its beat 0 and holds the entry until its beat 3 has been sent, so a returning tone that misses its return window in the meantime waits 64 cycles for the next one. A coefficient write keeps tones of its group from starting a first visit at its partition while the row is written, and the tones behind them wait in the same way.

Configuration and control
-------------------------

The packet decoder checks a request whole before it acts, so a malformed packet has no effect. It reorders a coefficient row from line order (data word j+1 for g_kj) into issue positions, sends it to the partition that owns line k as eight control requests, and replies when the last has been answered. Capture, BIST and status are handled in the top. Each partition has its own control request and response link from the top, with its own request, ready and response registers in the top, so that each can be placed at its partition (see section Clocks, resets and modes for the shift-mode reason).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - notes
   * - func
     - ``clk``, 8.4918 ns, uncertainty 0.25 ns setup and 0.05 ns hold
     -
   * - bist
     - ``clk`` as in func
     - BIST enable of every SRAM set by case analysis
   * - shift
     - ``scan_clk0`` to ``scan_clk4``, 20 ns, group g's rising edge at 4g ns, uncertainty 0.6 ns setup and 0.05 ns hold
     - ``scan_en`` 1, ``test_mode`` 1
   * - capture
     - ``scan_clk0`` to ``scan_clk4``, 20 ns, in phase, same uncertainty
     - ``scan_en`` 0, ``test_mode`` 1

Each shift group has its own clock mux in the top, an sg13g2_mux2_2 placed at the partition's clock pin (group 4's moved beside its two trunks' last buffers after the tree is built, about 180 um from the centroid of the top's own registers, and fixed there), selecting ``scan_clk`` g when ``test_mode`` is high. In groups 0 to 3 the mux drives an sg13g2_buf_16 at the pin, since the pin carries 0.17 pF of the partition's own wire and root buffers, which an sg13g2_mux2_1 alone drove with 1.02 ns of slew and 0.87 ns of delay at the slow corner (run T11). The scan clocks never run together with ``clk``.

The top drives each mux input through a trunk of its own, from the clock port on the south edge through the inner corner of the strip, with one sg13g2_buf_16 every 400 um. Every stage drives 400 um of wire, because a stage without wire scales differently across corners (0.09 against 0.17 ns at the slow corner, 0.04 against 0.10 ns at the fast), so a trunk shorter than its stage count runs up and down beside its port for the stages that its path does not need. Group 4's two trunks have the stage count of the longest path. The partitions' trunks have six stages more, which stand for the depth of group 4's tree less the partition's own, so that the registers on both sides of every link see the edge together. In run T11's extracted sign-off run, before the pin buffers, the partitions' registers sat 0.73 ns after the top's on average at the slow corner, and the pin buffer takes about as much off (the mux from 0.87 to 0.3 ns, the partition's own tree 0.2 ns faster on a sharp edge). With equal trunks, the placed estimate of run T12 put the partitions' registers 1.4 ns (slow) and 0.9 ns (fast) ahead of the top's.

The clock tree is built below group 4's mux and its clock gates only. The tree builder gives each gate's output a tree of its own and joins the gate to the main tree early, so each gate then gets a chain of buffers ahead of its clock input that brings the mean arrival of its registers to that of the ungated ones. A trunk has a single sink, and left to the tree builder it ran unbuffered for up to 4 mm. Links between facing partitions cross a channel without rows: they get no repair buffer and no antenna diode, since both ends are registered at the partitions' pins and the wire is about 30 um long. Every other partition output gets an sg13g2_buf_4 at its pin at placement. The partition's port registers drive their pins directly, which in run T11 gave up to 263 fF of the top's wire, 1.65 ns of slew and 4.0 ns from the clock pin, and the resizer cannot rebuffer a net that a block drives (``RSZ-0075``).

In shift mode every scan flop loads SCD, so a functional path from one shift group into a flop of another group carries nothing that is sampled. The kit's scan flops check D without a condition on SCE, so a timer still sees these paths between offset clocks, with 4 ns less the 0.6 ns uncertainty for a link into the next group (group g to g+1, and group 4 to group 0). In run T12's sign-off they were the only shift misses: partition 3 into the exit stage at -0.444 ns, and read flat, -0.739 ns there, -0.352 ns on the control responses and -0.133 ns on the links from partition 0 to 1 and 2 to 3. A plain register at partition 3's outputs would have met the first, but the links between facing partitions are registered at both pins already. The shift constraints therefore give exactly these paths, from another group's clock into a partition's ring and control inputs and into the D inputs of the top's flops, one scan period more for setup, and keep their hold check at the default edge. Chains stay inside their groups, so every scan path keeps its single-cycle checks. The scan shift simulation on the final netlists drives the partitions' ring and control ports with a pattern of their own, new every nanosecond, and every chain must still shift its own pattern (*Yenisei-XTC verification*, section Netlist simulations). In capture the clocks are in phase and these paths are timed as in func, over the 20 ns period. Each partition keeps its own request, ready and response registers in the top, and the response registers take the partition's response data in every cycle and are read only in the cycle after a handshake, so that ``ctl_rsp_valid`` drives no data enable.

``rst_n`` is timed as an asynchronous input at both levels: its paths are bounded to one period (``set_max_delay`` from the port, clock latency ignored, no hold check), so that a release reaches the top's and all four partitions' synchronizers in the same cycle. The partition's timing views are characterized in functional mode (``test_mode`` 0), because in test mode ``rst_n`` bypasses the synchronizer and fans out to every flop, a 3.6 ns arc that exists only at the scan clocks' 20 ns.

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer in the top and in each partition, each on its own clock. In test mode the synchronizers are bypassed so that scan controls the reset. The minimum length is 4 cycles (see *Yenisei-XTC interface*, section Reset).

Reset does not reach the SRAMs, but it clears the registers that drive their address and enable pins at any point of the clock period, so these pins can change inside an SRAM's setup and hold window and disturb stored words. Coefficient and capture contents are therefore lost at every reset, as after BIST, and the coefficients must be written again before tones are sent. Static timing does not cover this, and the bench's SRAM models make every word random when ``rst_n`` is asserted.

The SRAM wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low while ``scan_en`` is high. Shifted data reach the SRAM control registers, and would otherwise toggle ``A_BIST_EN`` beside an access, against the guard cycles.

Clock gating uses sg13g2_slgcp_1 behind a wrapper, with its scan enable input driven by ``scan_en``, on the estimate sets, the y store, the output beat register and the top's packet and input buffers.

Test
----

Every flip-flop is on a scan chain. Chains stay within one shift group, and all chains have lengths within 10% of each other. The chain count of each level is set from its flop count at synthesis (section Size and latency). The scan and BIST description for the chip's test controller is in *Yenisei-XTC test description*.

Memory BIST runs March C- on all twelve SRAMs through their BIST ports at the core clock: each partition's engine tests its two SRAMs, and the top's engine its four capture SRAMs. An engine holds ``A_MEN`` and ``A_BIST_MEN`` low for one cycle before and one cycle after each change of ``A_BIST_EN``, as the SRAM data sheet requires. A reset clears an engine between two edges, so ``A_BIST_EN`` is kept high until the next edge by a register that the reset does not clear, with both enables low, and the guard cycles hold at a reset too. The bench's SRAM model checks this at every SRAM in every simulation, RTL and netlist alike.

Floorplan
---------

Partition
~~~~~~~~~

The partition lies with its long side along x (R0). SRAM A sits against the south edge, mirrored so that its pin edge faces north, and SRAM B against the north edge with its pin edge facing south, so both face the middle band, which holds the lanes, the finalize stage and the estimate sets. The ring enters on the east short edge and leaves on the west one. The control, clock, reset, test and scan pins sit on the north edge beside SRAM B. Every pin lies on a 3.36 um pitch, a common multiple of the 0.48 um vertical and 0.42 um horizontal tracks, so that it stays on the top's tracks in R0 and in R270, and each ring bit sits at the same height on both short edges, so that a link crosses the channel straight. Signals route on Metal1 to Metal5. The grid runs on Metal5 and TopMetal1 with the supply pins on TopMetal1, and Metal5 straps cross the SRAMs' Metal4 supply pins.

The core holds the SRAMs and the expected final cell area at 53%. The expected area comes from the first placed runs: 516,000 um2 synthesized (without the synthesis buffers) and 73,000 um2 for the scan twins grew to 703,000 um2 after placement and repair, and 5% is added for the clock tree and hold buffers, so 740,000 um2. With 300,205 um2 of SRAM the core is 1559.5 x 1258.7 um and the partition 1569.1 x 1273.9 um (``scripts/floorplan_part.py``). The routed partition of run P6 holds 742,329 um2 of cells, 53.1% of this core. A core sized for exactly 53% would be 1.4 um wider and 3.8 um taller, less than one row, so the outline is frozen as it is: the die is 1569.12 x 1273.86 um, 1,998,839 um2. After its two ECO rounds, with 547 antenna diodes, the routed partition of rebuild R7 holds 747,600 um2 of cells, 53.4% of the core, where a core for exactly 53% would be about 9 um taller, and the project's floorplan check, which allows 45 to 53.0%, fails that item on the routed database (``make xtc_part-check-routed``). With the outline and the RTL frozen, the item stays open in the pending list.

Top
~~~

The die is an L inside a square of 4762.6 x 4766.6 um whose northeast quarter (2332 x 2332 um of core) is the FFT block's. Partitions 1 and 0 lie along the south edge in R0, partition 0 at the east end, and partitions 2 and 3 along the west edge in R270, partition 3 at the north end; each pair faces across a plain channel of 30 um. The southwest corner square, 1424 um on a side, holds the corner stage, the decoder and the reset synchronizer, and opens to the inner strip through 150 um beyond the partitions' short sides. The four capture SRAMs sit mirrored in a row at the notch's inner corner, beside the tone input stage. Each arm is the corner square, two partitions, one channel and 150 um of end stage: 4742 um.

The square's side follows from the arm length, and the notch from the area of the L: (4 partitions, 4 SRAMs and the expected final cells of the top) over 52% gives the L's core area. The top's expected cells are its synthesized and scan-twin area, 513,776 um2, times 1.363 for the tree, the hold buffers, the antenna diodes and repair. The factor is the one measured on the routed top of run T10 (700,048 um2 of cells): the first plan's 1.175 left that run at 52.6% of the L. The L is frozen as release 1.0 (rebuild R1) laid it out: a bounding box of 4762.56 x 4766.58 um, arms of 2468.16 um (west) and 2468.34 um (south) of core, and a notch of 2274.24 x 2275.56 um of core whose inner corner lies at (2488.32, 2491.02) um on the die. The frozen die covers 17,525,954 um2, of which 17,322,302 um2 are core. ``scripts/floorplan_top.py`` places this L as given and prints the arms that the area rule gives for the netlist at hand, since each RTL change moves that result by a site or so: for the netlist of rebuild R3 it gives a west arm of 2469.12 um, and the expected utilization is 52.0% with either.

Pins: ``tin_`` on the notch's two inner edges near its corner, ``tout_`` on the west edge north of partition 3, configuration, clock, reset and test pins on the south edge in the corner square. The top routes signals up to TopMetal1 and runs its grid on TopMetal2: east-west straps over the south arm fed from the west edge, north-south straps over the west arm fed from buses along the north edge and joined at their south end to the south arm's straps, and both joined to the partitions' TopMetal1 pins. Each rail has five taps on TopMetal2, three on the west edge and two on the north edge, and these are the power sources of the IR-drop check.

The grid is sized from the drop that it must carry. A partition draws about 46 mA at the 55 mW of its full-rate workload, and the east-west straps carry partitions 0 and 1 from the west edge over up to 3.8 mm, so the straps are 26 um wide at a pitch of 75.6 um a rail (0.56 ohm/mm a strap at 0.0145 ohm/sq). That is 69% of TopMetal2 where both rails run, under the kit's 70% density limit, and below the 30 um at which TopMetal2 needs slits. Over the top's own rows TopMetal1 straps of 5 um under every TopMetal2 strap position carry the current between the two directions and up the inner strips, and the Metal1 rails join them. A tap lies on one strap, so each rail's westmost TopMetal1 strap in the corner square is widened to a 28 um spine, which runs under every east-west strap that reaches the west edge and joins those of its own rail. Each west tap then feeds all of its rail's straps. The west taps are spread over those straps, and the north taps sit on the buses. In trials on a copy of the routed top of rebuild R5 with its grid redrawn, OpenROAD's drop analysis with R5's per-instance power gave 0.820% on ``VDD`` at partition 0 with the five taps, 24 um straps and no spines, 0.710% with the spines and 0.664% with the spines and 26 um straps (*Runs*, record *Rebuild R6*).

Over the west arm the top's TopMetal1 straps run under its TopMetal2 straps, and the partitions' 2.2 um TopMetal1 straps are the only other path across, so each north-south strap is fed from its own end. With one tap on each of two straps, the cells beside the taps saw 0.88% in run T11. Buses along the north edge therefore feed every strap: two 28 um bars of VDD on the edge and two of VSS inside them, 5 um apart, each bar below the 30 um at which TopMetal2 needs slits. The VDD straps end 5 um short of the VSS bars, and their TopMetal1 straps carry them under the bars to the VDD bars. VSS reaches the edge through a finger as wide as a strap at each of its two north taps, one over the partitions' centre line and one at the strip's east end. The VDD bars are cut 5 um clear of the fingers, and VDD's two north taps sit at the middle of the two long pieces.

The north-south straps also reach down into the corner square, so that the west arm is fed from both ends, from the north buses and through the south arm's straps. Those of VDD, the rail of the highest east-west strap that reaches the west edge (centred at y = 1391.04 um), run onto that strap, and those of VSS end 5 um short of it and reach the VSS strap below through the TopMetal1 straps under them. The sign-off runs of rebuild R6 read 0.662% on ``VDD`` and 0.649% on ``VSS`` in the functional workload, worst at partition 0's supply pins at the far end of the south arm from the west taps, and 0.600% and 0.528% in the shift workload, against the top's 0.8%. The shift workload's worst ``VDD`` drop lies at a clock buffer of the tone input stage beside the capture SRAMs, and its worst ``VSS`` drop at partition 0.

RTL freeze
----------

The RTL is frozen as it stands at commit 76ef80c, whose link-stage change was the last that the routed runs P6 and T10 called for. From then on an RTL change needs a reason from a report, a review or a failing test, and the runs record it. The outlines of the partition and the L given above are frozen with it.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - reason
   * - ``xtc_control_bus``
     - the response registers load in every cycle instead of on ``ctl_rsp_valid``
     - sign-off of run T10, shift mode: setup -0.46 ns on 96 endpoints, partition 3's ``ctl_rsp_valid`` through the data enables of the response registers
   * - ``xtc_packet_decoder``, ``xtc_ring_entry``
     - the entry admits no new tone of a group while a coefficient write of that group is under way
     - a write to group 0 during a stream of one tone every 64 cycles in symbols of 16 tones was answered only after the stream had stopped, and ``cin_ready`` stayed low until then
   * - ``xtc_mbist``
     - ``A_BIST_EN`` stays high, and the functional enables held off, until the next edge after a reset that clears the engine in its march or guard state
     - a reset during a BIST dropped ``A_BIST_EN`` right after a BIST access, against the SRAM data sheet's guard cycle

Size and latency
----------------

Size
~~~~

Cells were counted at the first synthesis of the partition (Yosys, mapped to the slow library, without the flow's buffers).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flip-flops
     - cycles per tone
   * - 2
     - 28,926
     - 5,018
     - 64
   * - 3
     - 36,156
     - 5,393
     - 45 with a y store of 8, 48 to 53 with 6

LANES is 2, the count nearest the planned 18,000. The plan's 18,000 cells for the partition and 12,000 for the top were too low: the estimate sets, the y store, the pass buffer and the registered ports hold about 5,000 flip-flops in the partition, and the multipliers and the 16-to-1 operand selects of two lanes add about 14,000 gates. The planned size is corrected to about 29,000 cells per partition, so about 128,000 synthesized cells in all levels with the top's 12,000, before placement adds its buffers. The size check allows 1.5 times the limits' 36,000 and 24,000 cells, so it has room. No logic was added or removed to move the count.

At LANES 3 the ring limit of six tones, not the partition, sets the rate: a tone then spends more than six times its 45-cycle period in the ring. A y store and ring limit of 8 restores 45 cycles per tone.

Latency
~~~~~~~

Latency is measured without contention, as defined in section Latency above. At LANES 2 the workload run of the testbench gives 315 cycles. The path of tone 0, in cycles after its first input beat:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0 to 3
     - input beats 0 to 3 accepted
   * - 2
     - admitted in the first cycle of a new-tone window (the window counter waits while the ring is empty)
   * - 5 to 9
     - beats at partition 0, after three entry stages
   * - 48, 81, 115, 148
     - partition 0, 1, 2 and 3 send their own estimate beats of the first sweep: the visit of partition 0 takes 38 cycles from its start to its own beat, and each later partition sends its beat 33 cycles after the upstream one (34 through the corner stage), because it starts early and waits only in cycles 6 and 7 of its line 0
   * - 123 and 153
     - beats 0 to 2, then beat 3, back at the entry through the exit stage and four return stages
   * - 162
     - admitted in the return window, 160 cycles after its first admission
   * - 165 to 169
     - beats at partition 0 for the second sweep
   * - 213, 246, 280, 313
     - output beats of partitions 0 to 3; partition 3's output beat waits for its last normalization
   * - 315
     - last output beat on ``tout_``

The first sweep ends 9 cycles before the return window, and the total leaves 15 cycles under the specification's 330. A longer return path or one more entry stage costs a cycle each on the second sweep; nine more cycles on the first sweep make the tone miss its return window and cost 64.
