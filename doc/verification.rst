Yenisei-XTC verification
========================

The testbench ``xtc_tb`` drives ``xtc_top`` at its ports only and compares every output beat and every reply word with files written by the bit-exact reference model (``model/xtc_model.py`` through ``model/gen_cases.py``). The partitions are tested where they stand, through the top. Each run reads its own folder of ``tests/cases`` and is selected by ``+test``. A reply word whose data the interface leaves unspecified, such as a row or capture slot not written since reset, is marked in its file, and only its last bit is compared. Every run fails when no transfer is made for 5,000 cycles while beats or words are still due, or when ``tout_ready`` has been high for 1,000 cycles with a whole tone inside and no output beat.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - run
     - what it does
     - covers
   * - workload
     - one tone every 64 cycles with ``tout_ready`` high, first with edge values and reduced widths, then 368 tones of full-scale random samples and coefficients that make the functional power window, then a sync symbol. It prints ``cycles_per_tone``, ``latency_cycles``, ``window_from_ns`` and ``window_to_ns``.
     - throughput, latency, R1, R4, functional power
   * - backpressure
     - input always offered, ``tout_ready`` held low until the ring and the input are full, eight times released for 1 to 20 beats and held low again until ``tin_ready`` has been low for 300 cycles, then toggled in random and periodic patterns
     - R2, R10, order
   * - stall
     - ``tin_valid`` dropped inside tones, beat 3 held back by 20 to 80 cycles, long gaps that empty the input buffer, so partition 0 waits in line 0 for beat 3
     - R4, early start
   * - coef_live
     - a 448-tone symbol at full rate while rows of 26 groups are rewritten, 24 of them sent ahead of their group's first tone with a lead that shrinks by four cycles from one row to the next, each tone matching the old or the new row entirely and in order, and each write replying within 150 cycles once its group has left. Then four symbols of 16 tones, all of group 0, follow at one tone every 64 cycles, and a row of group 0 written 1,000 cycles into them must reply within 1,504 cycles of its last word, which is one pass of the group (16 tones of 64 cycles and the 330-cycle latency of the last) and the 150 cycles allowed to a held write. At least one tone must enter after the reply, and every tone that does must use the new row
     - R7, R12
   * - packets
     - a 460-tone symbol, coefficient readback, malformed, unknown and out-of-range packets, status counts
     - R8, error replies
   * - capture
     - a non-sync symbol, then a sync symbol captured and read back, range checks
     - capture
   * - bist
     - BIST started while tones drain, busy replies, ``tin_ready`` low from a tone boundary, March C- on all twelve SRAMs, then ``rst_n`` asserted in every phase of a BIST (section Reset during BIST), a whole BIST from idle, fresh coefficients and traffic after it
     - R5, reset during BIST
   * - bist_fail
     - as bist, with one data bit of partition 2's SRAM B stuck at 0 in the bench's SRAM model above word 447
     - BIST fail status
   * - reset
     - ``rst_n`` asserted asynchronously in mid-traffic during a capture, port controls checked low, a status read offered from the first cycle after reset, group 0 written again before the tones after reset, an unwritten row and unwritten capture slots read as unspecified
     - reset, R13
   * - reset_min
     - a 4-cycle reset from a random start state, traffic, a second 4-cycle reset in mid-traffic, then as reset
     - minimum reset length, R13
   * - phases
     - a tone alone at each of the 64 arrival phases after the ring has drained, eight pairs whose second tone arrives while the first is inside, four streams of one tone every 64 cycles, and a tone after each of 64 resets, every tone without contention taking exactly 315 cycles and the second of a pair 315 plus its wait for the next new-tone window
     - R11, latency
   * - shift
     - ``test_mode`` and ``scan_en`` high, LFSR patterns into every ``scan_in`` bit, five scan clocks at 50 MHz with group g's edge at 4g ns
     - shift power workload

The bench's SRAM models follow the operation tables of the SRAM data sheet and raise an error at any SRAM where ``A_MEN`` or ``A_BIST_MEN`` is high in the cycle before or after a change of ``A_BIST_EN``. They make every word random when ``rst_n`` is asserted. The macro has no reset pin, and the design is also elaborated without the testbench, so the testbench copies ``rst_n`` into ``bench_rst_n``, a variable of the compilation unit that the first model declares. Variables declared beside it carry the edges at which ``A_BIST_EN`` switched back to the testbench (section Reset during BIST). The check arms only after reset, so the random start of a gate-level run is not judged. An assertion of the same rule in the SRAM wrapper was removed, because it judged that random start. The design's own assertions, on the skid, pass-buffer, y-store and sequencer pointers, hold only from a reset on, so the testbench turns them off at time zero and on again once its first reset has been applied. Before that, the gate simulation of the top, whose partitions run as RTL from random flip-flop values, stopped every test at the first clock edge.

Reset during BIST
~~~~~~~~~~~~~~~~~

A reset may come at any time, and the guard cycles of the SRAM data sheet must still hold around the fall of ``A_BIST_EN`` that it causes. After its first BIST the bist run therefore asserts ``rst_n`` between two edges of ``clk`` in each phase of the BIST and holds it for 4 cycles. After each reset a status read must return ``bist_state`` idle and ``bist_fail`` 0. The SRAM models' guard check stays armed throughout, and a violation at any SRAM stops the run with the model's error.

The resets are timed from a whole BIST started from idle. For each kind of SRAM the models record the rising edge of ``clk`` at which ``A_BIST_EN`` was last seen high and last seen low, and how many SRAMs saw it there. All eight partition SRAMs and all four capture SRAMs must switch at one edge, or the run fails. An engine is in its hold state two cycles before the edge that first sees ``A_BIST_EN`` high, in its guard state two cycles before the edge that first sees it low, and in its disable state in the cycle after that. In the RTL the capture SRAMs see ``A_BIST_EN`` high 6 cycles and low 5,128 cycles after the edge that accepted the BIST start word, and the partition SRAMs 2 cycles later in both cases. Each reset then follows a BIST start of its own:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - ``rst_n`` falls
     - capture engine
     - partitions' engines
   * - while draining, with two beats of a tone accepted
     - idle
     - idle
   * - 1,000 cycles after the partition SRAMs first see ``A_BIST_EN`` high, once ``bist_state`` has read running
     - march
     - march
   * - 4, 5, 6 and 7 cycles after the start word
     - hold, enable, march, march
     - idle, idle, hold, enable
   * - 5,126, 5,127, 5,128 and 5,129 cycles after the start word
     - guard, disable, idle, idle
     - march, march, guard, disable
   * - 2 cycles after ``clk`` was stopped at the same edge of the march. ``clk`` runs again 8 cycles later, and ``rst_n`` rises after its fourth edge
     - march
     - march
   * - 2 cycles after test mode has ended. ``clk`` was stopped at the same edge of the march, and ``test_mode`` and ``scan_en`` were high for 8 periods of the staggered scan clocks
     - march
     - march

The run ends the series with a whole BIST from idle, which must pass, and then writes the coefficients again and sends its tones as before.

Functional power workload
-------------------------

Sign-off takes the functional power of both levels from the workload run, counted between the times that the run prints as ``window_from_ns`` and ``window_to_ns``. The functional configurations of the partition and the top name these figures as ``from_ns`` and ``to_ns`` under ``[power]``. The shift configurations count the whole shift run, so the partition's settings that both workloads share are kept in ``signoff/xtc_part.common.toml``, as the top's are in ``signoff/xtc_top.common.toml``, because an included file cannot override another.

The run's first symbol holds 448 tones. Its first 80 tones, in groups 0 to 4, carry the edge and reduced-width cases: rows of 16, 12, 8 and 10-bit coefficients and one group of edge values, three sample vectors in eight of 10-bit or edge values, and one tone each at full negative and full positive scale. The other 368 tones, in groups 5 to 27, are the window tones. Their samples are full-scale random, and every row of their groups holds full-scale random coefficients, the diagonal included. A sync symbol of 16 tones in group 0 follows. Every output beat is compared with the model, inside the window and outside it.

The generator marks the window tones in bit 130 of their input beats. The window opens when the first tone enters after the first window tone has left, so that the ring holds window tones only, and closes when the last window tone enters. With the committed cases it spans tones 85 to 447, 362 tone periods or 23,168 cycles (cycles 48,246 to 71,414, 409,700.8 to 606,443.4 ns). The whole run takes 622 us, most of it writing the 448 rows before the traffic.

The run fails unless the window meets the rules below. A set of 32 fields (a tone's samples, a row, or the diagonal of a group) is full scale when it takes at least 8 of the 16 values of its top four bits and at least 16 of the 256 values of its low byte, which reduced widths and edge values miss. A field that is seen many times is full scale when it sets and clears each of its 16 bits and takes all 16 values of its top four bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - rule
   * - window tones
     - marked tones are consecutive, at least 256 of them
   * - rate
     - each window tone is accepted exactly 64 cycles after the one before, with its four beats in consecutive cycles, and ``tout_ready`` stays high inside the window
   * - groups
     - every window tone has a coefficient group, every row of that group is written before the traffic, and none is written during it
   * - samples
     - each window tone's 32 fields are full scale as a set, and each of the 32 field positions is full scale over the window
   * - coefficients
     - each row and each group's diagonal are full scale as a set, and each group's 512 fields are full scale together

``scripts/check_power_window.py``, which the model tests run, holds the configurations to the bench. It fails when a configuration whose power comes from the workload run sets no ``from_ns`` or ``to_ns``, and when a window bound of any configuration is a fixed time or a name that its power run does not print. The bench check was seen to fail on the cases before the window was added (no tone marked), on a window group of 12-bit rows, on window groups whose diagonal lies near one, and on window samples mixed with edge and 10-bit vectors. A copy of the bench that delayed one window tone by 10 cycles, split the beats of another by a cycle or lowered ``tout_ready`` for three cycles inside the window failed on each. The configuration check was seen to fail on configurations without a window and on a shift configuration that included the functional window.

Mutants
-------

The mutation check of ``signoff`` catches 27 of 30 mutants drawn over all modules and 20 of 20 in control logic (the draw of signoff 1.6d, default seed). Two of the caught mutants need checks of their own, and both checks were seen to fail on their mutant.

In the first, partition 3 compares a tone's group with the group being written as if bit 4 of the tone's group were set, so a write of group g+16 holds the tones of group g. The phases run catches it. Each of its four streams passes while the rows of one partition, from partition 3 down to partition 0, are rewritten for group 16, 8, 4 or 2, which differ from the streams' group 0 in one bit. A write holds only the tones of its own group and uses SRAM cycles that the lanes leave free, so every tone of a stream must still take exactly 315 cycles.

In the second, the exit stage passes a first-sweep beat on while the return path cannot take it, and the beat is lost. The return path fills up only when first-sweep tones come back faster than the return windows take them. The backpressure run brings this about in four bursts at its end. In each burst one tone is parked in the exit and output stages with ``tout_ready`` low, five tones are sent behind it and finish their first sweep up to partition 3, and ``tout_ready`` is raised at a different phase of the entry windows. In the unchanged design the return path then refuses the exit stage for 142 cycles over the four bursts, and the mutant stops the run with a tone that never leaves.

The three survivors cannot change any output port, which was confirmed by comparing every output port at every clock edge of all twelve runs with and without each mutant:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no port can see it
   * - constant bit in the second entry of partition 2's control-request skid
     - the top sends a partition one control request at a time and waits for its response, so the skid never holds two requests and its second entry is never moved to the first
   * - clock of one estimate-set entry's clock gate inverted (partition 1)
     - the entry then loads at the falling edge, half a cycle early, with the same data and enable. Forwarding and the lanes read it only after the beat's present bit is set at the next rising edge.
   * - first stage of partition 2's reset synchronizer not reset
     - the partition leaves reset one cycle early, while every sender to it is still in reset, so only its ready flip-flops move and its state matches the correct design's once traffic arrives

The partition's own draw (signoff 1.6d, default seed) catches 28 of 30 mutants drawn over all modules, with three more proved equivalent, and 18 of 20 in control logic, with one more proved equivalent. It leaves four survivors, the four rows of the table below. None of them can change an output port of the top, so none was given a new test. The proof of ``signoff`` sees the partition alone with free inputs, where the arguments for ``complete`` and ``advance`` do not hold, and stops undecided for the other two, so it counts all four as survivors. A fifth mutant of earlier draws, lane 0's ``term_combine`` without reset, is now among those that the command proves equivalent.

This was confirmed as for the top's survivors, on the RTL of release 1.0. The bench was built with the mutated partition that the mutation check writes, and every output port of ``xtc_top`` was compared at both edges of ``clk`` and of the five scan clocks in all twelve runs, with and without each mutant, once with every flip-flop starting at 0 and once at 1. All comparisons were identical, and every run passed. On the present RTL, whose BIST engine and ring entry changed since, the conditions were probed in all twelve runs: no partition's control-request skid held two requests, no partition's ``ctl_rsp_valid`` was high with ``ctl_rsp_ready`` low, and no partition's own beat waited for ``complete`` alone. The sequencer and the BIST engine were also run beside their mutants for 4 million cycles of random inputs and resets, with no difference at any output, where a visible mutation of the same harness gave thousands.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - place
     - mutant
     - why no port can see it
   * - ``xtc_part_estimate_set.sv``, line 61
     - ``complete`` of estimate set 0 held at 1 except in the cycle after allocation
     - ``complete`` only holds a partition's own beats back until the tone's last beat has arrived, and on the first sweep and at partition 0 that beat is needed to forward the other beats anyway. On the second sweep the last beat is the upstream partition's output beat, which follows its estimate beat on the same link within a few cycles, while the visit that the own beats wait for cannot end until long after that estimate beat.
   * - ``xtc_part_sequencer.sv``, line 226
     - bit 2 of the next ``pending_age`` inverted, after the increment and when it holds
     - The age is only compared with 4. It then runs 0, 5, 2, 7, 4 and still first equals 4 four cycles after a last normalization becomes pending, and in that cycle the normalization is issued alone or taken by a starting visit, so later values are never used.
   * - ``xtc_part_output_skid.sv``, line 42
     - ``advance`` stuck at 1 for the data register of ``u_ctl_rsp``
     - The register then also loads while ``ctl_rsp_valid`` is high and ``ctl_rsp_ready`` low, which never happens in the top. ``xtc_control_bus`` raises ``ctl_rsp_ready`` when it sends a request and lowers it only at the response's handshake, and a partition never has more than one request open.
   * - ``xtc_mbist.sv``, line 100
     - bit 1 of ``element`` inverted in every state but ``ENABLE`` and ``MARCH``
     - Outside the March ``element`` then alternates between 0 and 2, or 4 and 6, and ``ENABLE`` clears it before the March starts. These values all give ``bist_din`` 0, and the expected read value is compared only for reads of the March, which take it in their own cycle.

On the RTL of release 1.0, the same runs, from the start at 0, were repeated with each mutation written into a copy of the RTL and followed inside the partitions. Each mutant changes its own register, but nothing beyond it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - mutant
     - mutated register differs, each partition, of 405,457 cycles
     - what it changes beyond the register
   * - ``complete``, set 0
     - 236,753 to 281,602 cycles
     - nothing, since in the unchanged design no own beat ever waited for ``complete`` alone
   * - ``pending_age``
     - 202,679 to 202,784 cycles
     - no output of the sequencer
   * - ``advance``, ``u_ctl_rsp``
     - never, since ``ctl_rsp_valid`` was never high with ``ctl_rsp_ready`` low
     - no output of the skid
   * - ``element``
     - 197,587 cycles
     - no output of the BIST engine

In all twelve runs a second-sweep tone in set 0 had its last beat at least 25 cycles before its partition's own beats could have left without it.

The comparison was made in RTL simulation only, and the random starts of the gate-level runs were not compared. The arguments for ``complete`` and ``advance`` rest on the way the top drives the partition, and would not hold for another sender or receiver on its ring and control ports.

Netlist simulations
-------------------

Three checks that ``signoff`` does not make run on the final netlists, with the partition netlist instantiated four times by the top's: the scan chains, the four-state reset and the memory BIST. ``scripts/netlist_sim.py`` builds and judges them, and ``flow/checks_sim.mk`` holds their make targets. The scan and BIST checks take their chains, shift protocol and packets from the generated test description (see *Yenisei-XTC test description*), and fail when it is missing or malformed. Cells are modelled without delays from the kit's typical Liberty by Yosys (``read_liberty``). The clock gate sg13g2_slgcp_1, which the Liberty describes by a state table, has its own model in ``tb/netlist``. Latch cells are left out of the generated library, because a flip-flop clocked on the edge that opens such a latch would take its new value. A netlist that gains a latch therefore stops at elaboration until the latch has a model. The SRAMs are the bench's SRAM models.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - target
     - simulator
     - check
   * - ``scan-shift-sim``
     - Verilator
     - ``test_mode``, ``scan_en`` and ``rst_n`` at their shift levels, ``clk`` stopped, the five scan clocks at the period and rising edges of shift mode (50 MHz, group g's edge at 4g ns), all taken from the description. Each ``scan_in`` bit gets its own LFSR sequence for twice the longest chain plus 256 periods, and each ``scan_out`` bit is sampled just before the edge of its chain's group. Over the last 256 periods every ``scan_out`` bit must repeat its own ``scan_in`` sequence, not inverted, delayed by exactly the chain's length in the description. The chain count and the chains per partition must match the netlists' ports, the description must name the simulated netlists by their SHA-256, and the chains of each group must together hold every flip-flop of their level. While the chains shift, the partitions' ring and control ports, which carry every functional path between two shift groups, are forced with a pattern of their own that changes every nanosecond, so a flop that sampled its D input would break its chain. The shift constraints relax exactly these paths, and this is the check behind them. With ``+sample_d``, which holds partition 0's ``scan_en`` low, the 16 chains of group 0 break and the other 66 pass (T12 netlists with E4).
   * - ``reset-sim``
     - Icarus Verilog, four-state
     - Functional mode, every flip-flop starting at X, ``rst_n`` low for the specification's minimum of 4 cycles. The top's ``tin_ready``, ``tout_valid``, ``cin_ready`` and ``cout_valid`` and each partition's ``rin_ready``, ``rout_valid``, ``ctl_req_ready`` and ``ctl_rsp_valid`` at its pins are sampled at every falling edge of ``clk`` in reset and for 48 cycles after it, and none may be X or Z. ``scan_out`` is counted but not judged, because in functional mode it shows the last flip-flop of each chain, which may hold data that no reset clears.
   * - ``bist-sim``
     - Verilator
     - The description's BIST start and status read packets on ``cin_`` and ``cout_``, with a status read at its poll interval (256 cycles) until ``bist_state`` is done. Each reply header must be the one described. One run has no fault, and each of twelve more has data bit 0 stuck at 0 from word 448 in the SRAM instance that the description gives for one ``bist_fail`` bit (``+sram_fault``, ``+sram_fault_from``). ``bist_fail`` must be exactly that bit, and the last status reply must match the described pass or fail reply under the reply mask. The check writes the run time it measured to ``bist_result.json`` in its build folder, with the SHA-256 of the netlists.

``make test-description`` writes the generated test description from the netlists and log folders named by the same variables. It traces every chain from its ``scan_out`` bit back through the SCD pins to its ``scan_in`` bit, passing buffers, delay cells and lock-up latches only, and traces the clock of every scan flip-flop through its group's clock mux to a scan clock. It fails when a chain inverts its data, meets any other cell, runs on more than one clock or differs in length from the flow's report at stitching (messages FLW-0912 and FLW-0962), and when a scan flip-flop is on no chain or its SCE does not come from ``scan_en``. The BIST run time is read from the ``bist_result.json`` of ``SIM_BUILD`` and must belong to the same netlists. After new netlists, ``bist-sim`` is therefore run first, then ``test-description``, then ``scan-shift-sim``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - make variable
     - default
   * - ``SIM_TOP_NETLIST``
     - ``build/xtc_top/results/ihp-sg13g2/xtc_top/eco/6_final.v``
   * - ``SIM_PART_NETLIST``
     - ``build/xtc_part/results/ihp-sg13g2/xtc_part/eco/6_final.v``
   * - ``SIM_TOP_LOGS``, ``SIM_PART_LOGS``
     - the flow's log folders of the two levels, read by ``test-description`` for the stitched chain lengths
   * - ``SIM_DESCRIPTION``
     - ``doc/test/xtc_test_description.json``, the generated test description
   * - ``SIM_BUILD``
     - ``build/netlist_sim``
   * - ``SIM_THREADS``
     - 4, the Verilator build jobs and the BIST runs in parallel

``scan-shift-sim`` counts the SRAM models' guard messages on ``A_BIST_EN`` and does not judge them, because the guard's rule concerns functional and BIST operation. Before the SRAM wrapper held its enables low in shift, scan data fired the guard about 1,500 times a run; on the T12 netlists the count is 0. Icarus 13 crashes on the cast ``string'(path[start])`` in the SRAM models' fault matching, so ``reset-sim`` compiles copies in the build folder with a one-character substring in its place.

The final netlists did not exist yet when the checks were first run. They ran on netlists written by ``write_verilog`` from the partition after clock tree synthesis (46,463 cells, 4,983 flip-flops) and from the placed top (30,289 cells, 5,608 flip-flops), with four threads on a shared machine:

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - target
     - time
     - result
   * - ``scan-shift-sim``
     - 6 min 13 s (build 6 min 4 s, shift 8 s)
     - pass, 82 chains of 311 or 312 flip-flops, each as stitched
   * - ``reset-sim``
     - 1 min 27 s (compile 50 s, run 37 s)
     - pass, all 20 outputs unknown before reset and none in reset or after it, 67 of 82 ``scan_out`` bits unknown
   * - ``bist-sim``
     - 2 min 47 s (build 2 min 46 s, 13 runs under 1 s together)
     - pass, ``bist_fail`` as injected in all 13 runs, done at the status read 5,345 cycles after BIST start

A later run reuses the Verilator build while the netlists and benches are unchanged. Each check was seen to fail on a bad netlist or expectation: a partition chain shortened by one flip-flop, a top chain through an inverter and another cut to a tie cell, the flip-flop of ``cin_ready`` without its reset, and an expected ``bist_fail`` bit other than the faulty SRAM's.

With the checks reading the generated test description, the T12 top netlist with the E4 partition gave the results below, with two threads on a shared machine:

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - target
     - time
     - result
   * - ``test-description``
     - 6 s
     - 82 chains traced, 311 or 312 flip-flops in each partition chain and 339 in each top chain, all as logged
   * - ``scan-shift-sim``
     - build 13 min 33 s, shift 7 s
     - pass, every chain as described, 18,680 patterns on the partitions' ports
   * - ``bist-sim``
     - build 6 min 23 s, 13 runs in 1 s
     - pass, ``bist_fail`` and the last status reply as described in all 13 runs, done at the status read 5,345 cycles after BIST start

Each was seen to fail on a bad input. ``test-description`` failed on partition logs that gave chain 5 one flip-flop less, naming chains 5, 21, 37 and 53, and on a partition netlist in which the last flip-flop of chain 0 took SCD from a tie cell. ``scan-shift-sim`` refused a description with chain 37 one flip-flop longer, because its group then no longer adds up to the netlist's flip-flops, and with the lengths of chains 37 and 38 swapped the shift found both chains one flip-flop off. It also refused a missing or truncated description and one naming another partition netlist, and a description with ``scan_en`` low in shift broke every chain. ``bist-sim`` refused a description giving two SRAMs the same ``bist_fail`` bit. With the bits of partition 1's SRAMs A and B swapped, both of their runs failed on ``bist_fail``, and a wrong fail reply or a status read with opcode 7 failed as well.

Timing across the levels
------------------------

Sign-off times each level on its own, and the top sees a partition only through its Liberty view. Paths that cross a partition's edge, and the clock arrival at the partitions' registers, are therefore checked again on the whole chip by two OpenSTA runs of the project's own, ``scripts/flat_timing.tcl`` and ``scripts/stagger.tcl`` (with ``scripts/stagger.py``), whose make targets are in ``flow/checks_sta.mk``. Both read the same design: the top's netlist and SPEF, the partition's netlist linked under ``u_part_0`` to ``u_part_3``, the partition's SPEF read under each of the four instances, and the Liberty of the corner: for the standard cells the flow platform's copy (revision 0.1.3), which the flow and both levels' sign-off runs use, and for both SRAMs the kit's. The kit's own standard-cell copy in ``libs.ref`` (revision 0.1.4) reads about 4% slower on the partition's lane paths. Read with it, the routed levels of runs E4 and T14 give -0.312 ns of flat setup in func at the slow corner on 96 endpoints (``g_lane[1].u_lane.half_multiply`` to ``ir_high[23]`` in each partition), where the partition's sign-off gives +0.019 ns, so the flat figures would not add up to the levels' own.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
   * - slow
     - sg13g2_stdcell_slow_1p08V_125C
     - slow_1p08V_125C
   * - fast
     - sg13g2_stdcell_fast_1p32V_m40C
     - fast_1p32V_m55C

The kit has no standard cell view at -55 C, so the fast corner pairs the -40 C cells with the -55 C SRAMs. The flow writes one SPEF per level, which serves both corners.

Flat timing
~~~~~~~~~~~

``make flat-timing`` runs one session for each mode (func, bist, shift and capture) and corner. It reads the top's constraints of the mode as ``make handoff`` hands them off, written by the same script (``flow/common/handoff_sdc.tcl``) from the top's database and the parasitics of its sign-off run into ``build/checks/flat/sdc``, and propagates every clock. Each session writes a summary with setup and hold WNS and TNS, and the worst setup and hold slack of every crossing below, with full reports of the worst paths and of each crossing's paths beside it.

.. list-table::
   :header-rows: 1

   * - crossing
     - partition pins
   * - entry to partition 0, and its ready back
     - ``u_part_0`` ``rin_*``
   * - partition 0 to 1, and its ready back
     - ``u_part_0`` ``rout_*``, ``u_part_1`` ``rin_ready``
   * - partition 1 to the corner stage, and its ready back
     - ``u_part_1`` ``rout_*``
   * - corner stage to partition 2, and its ready back
     - ``u_part_2`` ``rin_*``
   * - partition 2 to 3, and its ready back
     - ``u_part_2`` ``rout_*``, ``u_part_3`` ``rin_ready``
   * - partition 3 to the exit stage and return path, and its ready back
     - ``u_part_3`` ``rout_*``
   * - control requests and responses
     - ``ctl_*`` of all four
   * - reset
     - ``rst_n`` of all four
   * - scan chains
     - ``scan_in``, ``scan_out`` of all four

``test_mode`` and ``scan_en`` are constant in every mode and carry no timed path, so they are not searched. A session fails if a file can't be read, if an instance is left without a Liberty cell or a module, if a SPEF belongs to another design or leaves a warning, if more than 10 drivers with a load on their net are not or only partly annotated, if the SDC leaves a warning or an error, if an exception does not hold on the flat netlist, or if any setup, hold, recovery, removal or maximum delay check is violated. Every mode and corner is run even after one fails, and the target then fails.

An exception does not hold when one of its object lists is empty, when it names a hierarchical pin with ``-from`` or ``-to``, which OpenSTA drops there (Warning 1551 for an endpoint), or when no timed path passes its ``-through`` and ``-to`` objects. A ``-from`` list with a clock is searched only when the exception names nothing else, because OpenSTA 3.1 can miss a path from a clock through a pin once other searches have run. A false path is taken out again for its own search, after every report is written.

The check is tested first on the case in ``tests/cases/flat_sdc``, which ``make flat-timing-case`` also runs alone. A block registers its input ``d`` behind a buffer, and a register on a clock 4 ns ahead of the block's drives it. The block is timed once as a Liberty macro written by ``write_timing_model``, where the constraints are read and written out as for the hand-off, and once as a hierarchy, where the written constraints are checked. The target fails unless the verdicts are those of ``expected.txt``:

.. list-table::
   :header-rows: 1

   * - constraints
     - macro view, setup required at ``u_block/d``
     - hand-off check
     - flat netlist, setup required at the register
     - flat check
   * - multicycle path ``-to u_block/d``
     - 39.74 ns (19.74 ns without it)
     - refused
     - 19.80 ns, the exception dropped with Warning 1551
     - fails
   * - multicycle path ``-through u_block/d``
     - 39.74 ns
     - accepted
     - 39.80 ns
     - passes
   * - multicycle and false paths through ``u_block/q``, on no timed path
     - 19.74 ns
     - accepted
     - 19.80 ns
     - fails, no path

Shift edge stagger
~~~~~~~~~~~~~~~~~~

``make stagger`` reads the shift mode's SDC at the slow and the fast corner with propagated clocks, and takes the arrival of the rising edge at the clock pin of every scan flop (the sg13g2_sdf cells), midway between its early and late arrival. The five shift groups reach their flops through the clock muxes in the top, group g's edge leaving ``scan_clk`` g at 4g ns. A 2 ns window is slid over the shift period of the SDC (20 ns), wrapping around, and the figure is the largest share of all scan flops whose edge falls inside it. The figure must be at most 25%. The target prints the figure, its window and the arrival spread of each group, and fails above 25% or if a scan flop has no arrival or more than one clock.

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - make variable
     - default
     - use
   * - ``FLAT_TOP_NETLIST``, ``FLAT_PART_NETLIST``
     - ``layout/final.v`` of each level's sign-off run
     - the netlists
   * - ``FLAT_TOP_OUT``, ``FLAT_PART_OUT``
     - ``build/signoff/xtc_top``, ``build/signoff/xtc_part``
     - the sign-off runs whose ``parasitics`` folders hold each level's SPEF
   * - ``FLAT_TOP_ODB``, ``FLAT_PART_VIEWS``
     - the top's ECO database, ``build/xtc_part/views``
     - the database and partition views from which the top's constraints are written, with the top's SPEF at all three corners
   * - ``FLAT_MODES``, ``FLAT_CORNERS``
     - all four modes, slow and fast
     - a subset while working
   * - ``FLAT_CLOCKS``
     - ``propagated``
     - ``ideal`` for databases without a clock tree (flat timing only)

The slow and the fast session run side by side with one thread each, since an OpenSTA session with ``-threads 2`` keeps three threads busy.

Before the levels are routed, the variables can name netlists written from the placed databases with ``write_verilog``, SPEF estimated from placement (``estimate_parasitics -placement -spef_file``), and the placed top with the partition's abstract views. Without a clock tree the propagated arrival is that of one unbuffered net per clock, so only the ideal-clock figures of such a run mean anything, and the stagger figure does not.
