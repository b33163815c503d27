Yenisei-XTC interface
=====================

This document gives everything that can be seen at the ports of ``xtc_top`` and of the partition ``xtc_part``: signals, stream and packet formats, registers and the outcome wherever two requests can meet on one resource. The function behind the ports is given in the specification (*Yenisei-XTC specification*), whose fixed-point section defines the arithmetic.

Conventions
-----------

All ports of ``xtc_top`` except the scan clocks are synchronous to ``clk``. Every stream is valid/ready: a beat or word is transferred in a cycle in which both valid and ready are high at the rising edge of ``clk``. A sender keeps valid and the payload stable until the transfer, and a receiver may raise or drop ready at any time.

A complex sample or coefficient is one 32-bit word with the real part in bits 31:16 and the imaginary part in bits 15:0, both two's complement. A 128-bit beat holds four such words, word m in bits 32m+31:32m.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 117.76 MHz
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously, released through a synchronizer
   * - ``tin_valid``
     - in
     - 1
     - tone input beat valid
   * - ``tin_ready``
     - out
     - 1
     - tone input beat accepted
   * - ``tin_data``
     - in
     - 128
     - received samples y, four lines a beat
   * - ``tin_sos``
     - in
     - 1
     - start of symbol, read with beat 0 of a tone
   * - ``tin_sync``
     - in
     - 1
     - the tone belongs to a sync symbol, read with beat 0 of a tone
   * - ``tout_valid``
     - out
     - 1
     - tone output beat valid
   * - ``tout_ready``
     - in
     - 1
     - tone output beat accepted
   * - ``tout_data``
     - out
     - 128
     - cancelled and normalized samples x, four lines a beat
   * - ``tout_sos``
     - out
     - 1
     - ``tin_sos`` of the tone, on all four beats
   * - ``tout_sync``
     - out
     - 1
     - ``tin_sync`` of the tone, on all four beats
   * - ``cin_valid``
     - in
     - 1
     - configuration request word valid
   * - ``cin_ready``
     - out
     - 1
     - configuration request word accepted
   * - ``cin_data``
     - in
     - 32
     - configuration request word
   * - ``cin_last``
     - in
     - 1
     - last word of a request packet
   * - ``cout_valid``
     - out
     - 1
     - reply word valid
   * - ``cout_ready``
     - in
     - 1
     - reply word accepted
   * - ``cout_data``
     - out
     - 32
     - reply word
   * - ``cout_last``
     - out
     - 1
     - last word of a reply packet
   * - ``scan_clk0`` to ``scan_clk4``
     - in
     - 1 each
     - scan clocks of shift groups 0 to 4 (groups 0 to 3 are partitions 0 to 3, group 4 is the top)
   * - ``test_mode``
     - in
     - 1
     - selects the scan clocks and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS_TOP``
     - scan chain inputs, chains of group 0 first
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS_TOP``
     - scan chain outputs, in the order of ``scan_in``

``SCAN_CHAINS_TOP`` is four times the partition's chain count plus the top's own (see the specification, section Test). Scan ports are connected by the scan insertion of the flow. In the RTL, ``scan_out`` is driven low.

Tone streams
------------

A tone is four beats. Beat b carries lines 4b to 4b+3, line 4b+m in word m. Beats arrive in the order 0, 1, 2, 3, and the beats of one tone need not be consecutive cycles.

``tin_sos`` and ``tin_sync`` are read with beat 0 and ignored on beats 1 to 3. A tone with ``tin_sos`` high starts a symbol and gets tone index 0. Every later tone gets the previous index plus one, up to 511, where the index stays. The first tone after reset gets index 0. Tones leave ``tout_`` in the order in which they entered, each as four beats in the order 0 to 3, with the input's ``sos`` and ``sync`` repeated on all four beats.

Tones with an index of 448 and above have no coefficient group. They pass through unchanged (x = y) and are counted in the status register ``unmapped_tones``.

``tin_ready`` is low in reset, while the input buffer holds eight beats, and at tone boundaries during a BIST (see Memory BIST). It is high at every other time. The input rate is at most one tone every 64 cycles. Faster input is accepted into the buffer and then held back by ``tin_ready``.

Configuration packets
---------------------

A request packet is a header word followed by data words, the last word marked by ``cin_last``. The decoder takes one packet at a time. It sends exactly one reply packet for every request packet, after the request's last word. The first word of the next request can be accepted from the second rising edge of ``clk`` after the reply's last word, and ``cin_ready`` is low until then. A reply is a header word and, for some requests, data words, the last marked by ``cout_last``.

Request header
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - 31:28
     - opcode
     - see the table of requests
   * - 20:16
     - group
     - coefficient group, 0 to 27
   * - 11:8
     - line
     - line, 0 to 15
   * - 6:0
     - slot
     - capture slot, 0 to 111

A request ignores the fields that it does not use. Other bits are ignored as well, and bits 23:0 are echoed in the reply.

Requests
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - request
     - request words
     - reply words
   * - 1
     - coefficient write
     - header and 16 coefficients
     - header
   * - 2
     - coefficient read
     - header
     - header and 16 coefficients
   * - 3
     - capture arm
     - header
     - header
   * - 4
     - capture read
     - header
     - header and 16 samples
   * - 5
     - BIST start
     - header
     - header
   * - 6
     - status read
     - header
     - header and 3 status words

A coefficient row is line k's row for one group: data word j+1 holds the coefficient g_kj for j not equal to k, and data word k+1 holds the inverse diagonal dinv_k. A coefficient read returns the row in the same order. The formats are those of the specification (two's complement, 14 fractional bits).

A capture read of slot s returns the 16 received samples of tone 4s of the captured symbol, line 0 first.

The reply header of a coefficient read is offered on ``cout_`` within 134 cycles of the request's last word. That of a coefficient write is offered within 101 cycles of its last word, or of the moment at which no tone of its group is left between its two visits at the partition that holds the line, whichever is later (see Coefficient write and tones).

Reply header
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - opcode of the request
   * - 27:24
     - status
   * - 23:0
     - bits 23:0 of the request header

.. list-table::
   :header-rows: 1

   * - status
     - meaning
     - effect
   * - 0
     - done
     - the request was carried out
   * - 1
     - unknown opcode
     - none
   * - 2
     - wrong length (``cin_last`` early or late)
     - none
   * - 3
     - out of range (group above 27 in a coefficient write or read, slot above 111 in a capture read)
     - none
   * - 4
     - busy (BIST state, or capture read before a capture has finished)
     - none

A reply with a status other than 0 is the header alone. Checks are made in the order of the table, so an unknown opcode with a wrong length gets status 1. A packet whose ``cin_last`` comes late is taken whole before its reply.

Status words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - register
     - meaning
   * - 1
     - 15:0
     - ``unmapped_tones``
     - tones with index 448 and above, counted when beat 0 is accepted, since reset, saturating
   * - 1
     - 31:16
     - ``error_replies``
     - replies with a status other than 0 since reset, saturating
   * - 2
     - 1:0
     - ``capture_state``
     - 0 idle, 1 armed, 2 capturing, 3 done
   * - 2
     - 3:2
     - ``bist_state``
     - 0 idle, 1 draining, 2 running, 3 done
   * - 2
     - 6:4
     - ``ring_tones``
     - tones in the ring, from admission until the last output beat leaves the exit stage
   * - 3
     - 11:0
     - ``bist_fail``
     - one bit an SRAM that failed its last BIST: bits 2p and 2p+1 are partition p's SRAMs A and B, bits 8 to 11 capture SRAMs 0 to 3

Other bits read 0. Every register is 0 after reset.

Coefficient write and tones
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A coefficient write is applied as one row. Each tone uses a row entirely as it was before the write or entirely as it is after it, on both sweeps. To keep this, the partition that holds line k holds the write until no tone of that group is between its first and its second visit there, and then keeps tones of that group from starting a first visit until the row is complete. Which tones see the new row therefore depends on timing: the only guarantee is that tones entering after the write's reply see the new row, and tones that left ``tout_`` before the write's first word was accepted saw the old one. While the write is under way, no new tone of that group enters the ring, so that the group drains. Tones behind such a tone wait as well, and ``tin_ready`` falls once the input buffer holds two tones. A write can wait for up to one pass of its group through the ring, during which the decoder accepts no request.

A coefficient read returns the row as written last. A row not written since the last reset or BIST reads as unspecified data.

Capture
~~~~~~~

A capture arm applies to the first tone with ``tin_sos`` and ``tin_sync`` both high whose beat 0 is accepted at the second rising edge of ``clk`` after the arm's last word or later. A symbol already under way is not captured. The capture then stores tones 0, 4, 8 and so on up to tone 444 of that symbol, and is done at the next ``tin_sos`` or after tone 447, whichever comes first. An arm while armed or capturing restarts the wait for the next sync symbol. ``capture_state`` becomes armed at the second rising edge of ``clk`` after the arm's last word. Its other changes come at the edge after the one at which the deciding beat is accepted: beat 0 of the symbol's first tone, beat 0 of the next tone with ``tin_sos``, or beat 3 of tone 447. A capture read is answered with status 4 unless the capture state is done. The capture buffer is not cleared: slots that the last capture did not reach return what they held before, which is unspecified data if no capture has reached them since the last reset or BIST.

Memory BIST
~~~~~~~~~~~

BIST start puts the canceller into its BIST state before the reply (status 0) is offered, from the fourth rising edge of ``clk`` after the request's last word. Beat 0 of a tone can still be accepted up to the third edge, and that tone is completed first. From the fourth edge on, ``tin_ready`` is low at every tone boundary. Tones already inside drain out of ``tout_`` as usual. When no tone is left inside and the output is empty, every one of the twelve SRAMs runs a March C- test through its BIST port; the guard cycles of the SRAM data sheet are kept at each switch of ``A_BIST_EN``. When every SRAM has finished, ``bist_fail`` is updated, ``bist_state`` becomes done, and tones are accepted again. While ``bist_state`` is draining or running, a request other than a status read is answered with status 4 if it passes the opcode, length and range checks.

The test overwrites every word: coefficients and capture contents are lost, and the coefficients must be written again before tones are used. A BIST leaves ``capture_state`` as it was, and capture slots written before the test read as unspecified data.

Reset
-----

``rst_n`` is asserted asynchronously and released synchronously through a two-stage synchronizer in the top and in each partition. It must be held low for at least 4 cycles of ``clk`` (and of each scan clock in test mode), which covers the synchronizers' two stages with margin. Reset clears every register, stream and counter: tones inside are lost, an unfinished packet is dropped without a reply, and capture and BIST return to idle. Coefficient and capture contents are lost as well, because reset can disturb an SRAM access under way (see the specification, section Clocks, resets and modes). After every reset, as after BIST, the coefficients must be written again before tones are sent.

In reset, and until the first rising edge of ``clk`` after the synchronizer releases, ``tin_ready``, ``cin_ready``, ``tout_valid`` and ``cout_valid`` are low, so no port accepts or offers a transfer. The top's synchronizer releases at the second rising edge of ``clk`` after ``rst_n`` rises. ``tin_ready`` and ``cin_ready`` are high from the fourth edge on, which is the first at which a transfer can be made.

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - the partition's clock, from its shift group's clock mux in the top
   * - ``rst_n``
     - in
     - 1
     - reset, as at the top
   * - ``part_id``
     - in
     - 2
     - the partition's place in the ring, tied in the top
   * - ``rin_valid``, ``rin_ready``
     - in, out
     - 1
     - ring input handshake
   * - ``rin_data``
     - in
     - 128
     - ring input beat
   * - ``rin_head``
     - in
     - 16
     - ring input beat header
   * - ``rout_valid``, ``rout_ready``
     - out, in
     - 1
     - ring output handshake
   * - ``rout_data``, ``rout_head``
     - out
     - 128, 16
     - ring output beat and header
   * - ``ctl_req_valid``, ``ctl_req_ready``
     - in, out
     - 1
     - control request handshake
   * - ``ctl_req_data``
     - in
     - 77
     - control request
   * - ``ctl_rsp_valid``, ``ctl_rsp_ready``
     - out, in
     - 1
     - control response handshake
   * - ``ctl_rsp_data``
     - out
     - 64
     - control response
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - the partition's scan chains

Every input of the partition goes straight into a flip-flop, and every output comes straight from one. Ready is driven from a flip-flop as well, and the sender uses it directly to advance its own output register. The receiver's skid register takes the beat that arrives in the cycle in which ready falls, so a link stage adds one cycle of latency and passes one beat every cycle.

Ring beat header
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 8:0
     - tone
     - tone index
   * - 9
     - sweep
     - 0 first sweep, 1 second sweep
   * - 10
     - kind
     - 0 estimate beat (z), 1 output beat (x)
   * - 12:11
     - beat
     - line group: lines 4b to 4b+3
   * - 13
     - sos
     - ``tin_sos`` of the tone
   * - 14
     - sync
     - ``tin_sync`` of the tone
   * - 15
     - last
     - last beat of this tone on this link

Control requests
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits of ``ctl_req_data``
     - field
   * - 63:0
     - coefficient word (write)
   * - 66:64
     - word of the row, 0 to 7
   * - 68:67
     - local line, 0 to 3
   * - 73:69
     - group
   * - 74
     - last word of the row
   * - 76:75
     - operation: 0 coefficient write, 1 coefficient read, 2 BIST start

Word w of a row holds the coefficients in issue positions 2w (bits 31:0) and 2w+1 (bits 63:32). Position q for q = 0 to 14 holds g_kj with j = (k + 1 + q) mod 16, and position 15 holds dinv_k.

Every request gets exactly one response on ``ctl_rsp_data``: a write when its word is in the SRAM, a read with the word, and a BIST start when the partition's test has finished, with bit 0 set if SRAM A failed and bit 1 if SRAM B failed. The top sends the eight words of a row in order, each after the response to the one before, with bit 74 set on word 7 and no other request in between. The partition holds word 0 until no tone of the group is between its two visits there, and from then until word 7 is written no tone of that group starts a first visit.
