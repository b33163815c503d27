Yenisei-XTC design review
=========================

The architecture was reviewed against the requirements before design work started. Each finding below was shown with a concrete failing case. The table keeps the case, its severity, the fix now in the specification and the test or run that covers it. Findings from later work are added at the end.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - On the second sweep one 128-bit beat per partition cannot carry both the new z, which the later partitions need, and x, which the output needs. Sending x breaks partitions 1 to 3, sending z leaves lines 0 to 11 unnormalized, and the last line's normalization had no slot.
     - serious
     - Each partition sends an output beat besides its estimate beat on the second sweep (up to 7 beats a link), later partitions pass it on, and partition 3 sends only output beats. Every line has a NORM slot in cycle 4; the last line's normalization takes the next visit's line-0 NORM slot or issues alone (specification, section The last normalization).
     - Testbench: every run compares all 16 outputs of every tone with the bit-exact model; workload run at full rate.
   * - R2
     - Forwarding beats as soon as they arrive brings a third tone into a partition that holds two sets. At full rate each visit then waits 3 to 5 cycles (about 70 cycles a tone), and with four tones in flight partition 3 deadlocks; output beats of two tones interleave.
     - serious
     - A partition forwards a tone's other beats only from the start of its visit, all beats of one tone cross a link before the next tone's, the entry is slotted and the ring holds at most six tones (specification, section Freedom from deadlock).
     - Workload run (``cycles_per_tone`` at most 64); backpressure run with ``tout_ready`` low and toggling while the ring is full; tone order checked at ``tout_`` in every run.
   * - R3
     - With 40% outside on every partition port, each side of a direct link can use 5.1 ns, 10.2 ns together against 8.24 ns, and the ready path likewise. Each level passes alone and only flat timing fails. The same links are timed between offset shift groups, because the scan flop's D check does not depend on scan enable.
     - serious
     - Every ring and control port of the partition is registered at its pin, ready through a skid buffer, with 60% of the period outside in the partition's own configuration. Shift-mode links between groups were first kept at the default relation and not hold-repaired against the offset; R17 gives them one scan period more for setup.
     - Flat timing across the levels at every top run, in every mode at both corners, on the routed levels from run T12 (with E4) on.
   * - R4
     - At 2 lanes partition 0 is always busy, so one input stall delays every later tone of the symbol, and the largest latency over such a run exceeds 330 cycles.
     - serious
     - Latency is defined without contention (one tone every 64 cycles, ``tout_ready`` high); stall runs check order and values. Lines take the upstream partition's terms last so a visit starts early.
     - Workload run (``latency_cycles`` at most 330); stall run with input stalls inside tones, checking recovery and order.
   * - R5
     - A BIST start while tones flow raises ``A_BIST_EN`` next to functional reads, against the SRAM data sheet; tones in flight read garbage and later tones use March patterns. Static timing cannot see this because the bist mode fixes ``A_BIST_EN``.
     - serious
     - BIST is an exclusive state: ``tin_ready`` drops at a tone boundary, requests are refused, the ring and output drain, and each SRAM has ``A_MEN`` and ``A_BIST_MEN`` low for a cycle before and after every change of ``A_BIST_EN``. Contents are declared lost.
     - BIST run started during traffic; guard-cycle assertion in the bench's SRAM model at all twelve SRAMs, in RTL and netlist runs; memory BIST simulation on the final netlists (T12 with E4: all twelve SRAMs pass, and a stuck bit in each is found).
   * - R6
     - Sized from synthesized area, the partition ends near 58 to 62% once the tree, repair and scan are added, and no longer fits the planned outline.
     - serious
     - The partition and the L are sized from the expected final area and corrected from the first placed run.
     - Floorplan check scripts on the placed levels (utilization, channel widths); final utilization after routing (T12 with E4: partition 53.2%, L 52.1%).
   * - R7
     - A coefficient write in a free SRAM cycle can fall between a tone's two visits, so that tone uses old coefficients on one sweep and new ones on the other, and which tones are affected moves with every stall.
     - minor
     - The partition holds a row write until no tone of that group is between its two visits, and locks first visits of the group until the row is complete.
     - coef_live run: rows rewritten while their group's tones flow, each tone checked against the old and the new row version.
   * - R8
     - Up to 460 tones fit a symbol at full rate, but only 448 have a group; tones 448 and above read words that no packet writes (X in gate simulation).
     - minor
     - Tones 448 and above pass through with g = 0 and dinv = 1 and are counted in ``unmapped_tones``; the decoder refuses groups above 27.
     - packets run: a 460-tone symbol and out-of-range packets, with the status count checked.
   * - R9
     - The plan placed the clock muxes both at the partitions' clock pins and in the corner square; where they sit decides where the five trees split and the skew on the links between partitions.
     - minor
     - Each mux sits at its partition's clock pin, and the top's tree balances the five mux inputs.
     - Flat timing of the links 0 to 1 and 2 to 3 at both corners and the stagger script, on the routed levels from run T12 (with E4) on.
   * - R10
     - With ``tout_ready`` low, a second-sweep tone blocks partition 3 while new-tone windows keep admitting first-sweep tones. After a short release and more admissions, a finished first-sweep tone of partition 3 needs the return path, the return path needs partition 0, partition 0 needs partition 1, and so on round the ring, and nothing moves again. The plan argued freedom from deadlock one partition at a time and could not see this loop.
     - serious
     - The entry counts tones from admission to the exit stage and admits a new one only while fewer than six are inside. The argument now covers the whole loop through the return path, which would need eight tones in the partitions and a ninth at the entry to close (specification, section Freedom from deadlock).
     - Backpressure run: input always offered, ``tout_ready`` low until ``tin_ready`` has been low for 300 cycles, then released for 1 to 20 beats, eight times, before the random patterns. The bench fails if ``tout_ready`` stays high for 1,000 cycles with a whole tone inside and no output beat. A copy of the RTL with the limit raised to 20 and deeper y stores deadlocks in this run.
   * - R11
     - The entry windows follow a free-running counter, and nothing ties the FFT's phase to it. A tone that becomes ready one cycle after a new-tone window began waits 63 cycles even in an empty ring, so the latency reaches up to 378 cycles at one tone every 64 cycles, above 330.
     - serious
     - The window counter waits at the start of a new-tone window while the ring is empty, so the first tone of a burst enters at once and a stream of one tone every 64 cycles keeps that phase. A tone that arrives while others are inside and after its window waits for the next one, which is contention (specification, section Latency).
     - Phases run: a tone alone at each of the 64 arrival phases after the ring has drained and after a reset, and streams started at four phases, each with a latency of exactly 315 cycles. Pairs whose second tone arrives while the first is inside check the wait for the next window. A copy of the RTL with a free-running counter fails at the first tone.
   * - R12
     - A row is eight SRAM words written one at a time. If words 0 to 3 are written, the group's first tone then starts its first visit and words 4 to 7 follow, that tone uses a row that is neither the old nor the new one.
     - minor
     - The decoder takes the whole row before it sends word 0. The partition holds word 0 until no tone of the group is between its visits, and from then until word 7 is written no tone of the group starts a first visit (specification, section Coefficient writes against tones).
     - coef_live run: 24 rows sent ahead of their group's first tone with a lead that shrinks by four cycles from one row to the next, so that the first visit falls before, among and after the eight words. Each tone must match the old or the new row on all four beats, and a held write must reply within 150 cycles once its group has left. A copy of the RTL without the lock on first visits fails at tone 240.
   * - R13
     - ``rst_n`` falls just before an SRAM clock edge and clears the registers that drive the SRAM's address and enable inside its setup and hold window, so stored words can be disturbed. Static timing does not check this, the RTL memory keeps its contents, and the interface promised that SRAM contents are kept.
     - serious
     - Coefficient and capture contents are lost at every reset, and the coefficients are written again before tones are sent, as after BIST (interface, section Reset).
     - The bench's SRAM models make every word random when ``rst_n`` is asserted. The reset and reset_min runs write group 0 again before their tones after reset and read an unwritten row and unwritten capture slots as unspecified data. The phases run writes group 0 again after each of its 64 resets.
   * - R14
     - In shift mode a link into the next shift group has 4 ns less 0.6 ns of uncertainty. Partition 3's control response passed the shared response mux in the corner square before its register (-2.09 ns), one ready and one request register in the corner fed all four partitions (-1.85 ns at partition 0), and the flow's constraints held the scan clocks in phase, so placement left the entry stage's last register far from partition 0 (-1.05 ns). Found at the top's placement (runs, T4).
     - serious
     - Each partition has its own request, ready and response registers in the top, with the mux behind them, and the flow's constraints add the staggered shift relation beside the in-phase one, so that placement and repair see the 4 ns (specification, section Clocks, resets and modes).
     - Top placement (runs, T5): shift setup -0.01 ns. Sign-off timing in shift mode at both corners, and the flat timing script.
   * - R15
     - While the chains shift, scan data reach the SRAM control registers and toggle ``A_BIST_EN`` next to ``A_MEN`` and ``A_BIST_MEN``, against the data sheet's guard cycles. The SRAM models flagged about 1,500 violations in a shift simulation of the netlist; the RTL, whose scan ports are not yet stitched, could not show it.
     - minor
     - The SRAM wrapper holds both enables low while ``scan_en`` is high (specification, section Clocks, resets and modes).
     - Shift run on the final netlist (sign-off gate simulation) and the project's scan shift simulation, with the SRAM models' guard check.
   * - R16
     - ``rst_n`` was constrained as a clocked input at both levels, with the partition's views characterized with ``test_mode`` free, so the top saw a 3.6 ns setup arc at every partition's ``rst_n`` (the test-mode reset bypass to every flop) and missed by 1.59 ns at placement.
     - minor
     - ``rst_n`` is bounded to one period as an asynchronous input with no hold check, and the views are characterized in functional mode (specification, section Clocks, resets and modes).
     - Top placement (runs, T4 and T5); sign-off constraint and timing checks.
   * - R17
     - In shift mode the scan flop's D check has no condition on SCE, so functional paths between groups are timed between clocks 4 ns apart although a shifting flop never samples D. Run T12's sign-off missed by -0.444 ns from partition 3 into the exit stage, and flat timing by -0.739 ns there, -0.352 ns on the control responses and -0.133 ns on the links from partition 0 to 1 and 2 to 3. The last are registered at both pins already, so no register in the RTL meets them.
     - minor
     - The shift constraints give exactly the paths from another group's clock into a partition's ring and control inputs and into the top's D inputs one scan period more for setup, with hold kept at the default edge. Chains and scan paths keep their checks (specification, section Clocks, resets and modes).
     - Scan shift simulation on the final netlists, with the partitions' ring and control ports forced to a pattern of their own while every chain must shift exactly (T12 with E4: 82 chains pass, and with partition 0's ``scan_en`` held low its 16 chains break; T18 with E4: 82 chains pass); sign-off timing in shift mode (run T18: +0.246 ns, T15 +0.222 ns, T14 +0.608 ns, T12 -0.444 ns, every exception matching a path in T15 and T18) and flat timing of E4 with T18 (every mode passes at both corners, every link met).
