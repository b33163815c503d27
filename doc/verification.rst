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
     - one tone every 64 cycles, full-scale random samples and coefficients, ``tout_ready`` high; prints ``cycles_per_tone`` and ``latency_cycles``; its activity is the functional power workload
     - throughput, latency, R1, R4
   * - backpressure
     - input always offered, ``tout_ready`` held low until the ring and the input are full, eight times released for 1 to 20 beats and held low again until ``tin_ready`` has been low for 300 cycles, then toggled in random and periodic patterns
     - R2, R10, order
   * - stall
     - ``tin_valid`` dropped inside tones, beat 3 held back by 20 to 80 cycles, long gaps that empty the input buffer, so partition 0 waits in line 0 for beat 3
     - R4, early start
   * - coef_live
     - a 448-tone symbol at full rate while rows of 26 groups are rewritten, 24 of them sent ahead of their group's first tone with a lead that shrinks by four cycles from one row to the next, each tone matching the old or the new row entirely and in order, and each write replying within 150 cycles once its group has left
     - R7, R12
   * - packets
     - a 460-tone symbol, coefficient readback, malformed, unknown and out-of-range packets, status counts
     - R8, error replies
   * - capture
     - a non-sync symbol, then a sync symbol captured and read back, range checks
     - capture
   * - bist
     - BIST started while tones drain, busy replies, ``tin_ready`` low from a tone boundary, March C- on all twelve SRAMs, fresh coefficients and traffic after it
     - R5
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

The bench's SRAM models follow the operation tables of the SRAM data sheet and raise an error at any SRAM where ``A_MEN`` or ``A_BIST_MEN`` is high in the cycle before or after a change of ``A_BIST_EN``. They make every word random when ``rst_n`` is asserted. The macro has no reset pin, and the design is also elaborated without the testbench, so the testbench copies ``rst_n`` into ``bench_rst_n``, a variable of the compilation unit that the first model declares. The check arms only after reset, so the random start of a gate-level run is not judged. An assertion of the same rule in the SRAM wrapper was removed, because it judged that random start.

Mutants
-------

The mutation check of ``signoff`` catches 27 of 30 mutants drawn over all modules and 20 of 20 in control logic (the draw of signoff 1.6d, default seed). The three survivors cannot change any output port, which was confirmed by comparing every output port in every cycle of all eleven runs with and without each mutant:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no port can see it
   * - constant bit in the second entry of partition 2's control-request skid
     - the top sends a partition one control request at a time and waits for its response, so the second entry is never written
   * - clock of one estimate-set entry's clock gate inverted (partition 1)
     - the entry then loads half a cycle early with the same data and enable; it is read only after its registered present bit is set, a cycle after the write
   * - first stage of partition 2's reset synchronizer not reset
     - the partition leaves reset one cycle early, while every sender to it is still in reset, so only its ready flip-flops move and its state matches the correct design's once traffic arrives
