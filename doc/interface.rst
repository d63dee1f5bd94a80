Interface of the TLS receive engine
===================================

This document gives what is seen at the ports and registers of ``tlsrx_top``
and of its lane partition ``tlsrx_lane``, with every number that a testbench
needs. Bit numbering is little-endian throughout: byte *i* of a bus is bits
``8i+7:8i``, and every 128-bit block, key, IV and AAD is a byte string whose
byte 0 sits in bits 7:0. AES and GCM byte strings (FIPS 197, NIST SP 800-38D)
map onto these buses in that order, so a GCM counter block carries its 32-bit
big-endian counter in bytes 12 to 15.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk``
     - Core clock, 943.3 ps. Every port except ``axil_*`` is sampled on its rising edge.
   * - ``ctrl_clk``
     - Control clock, 1886.6 ps, exactly twice the ``clk`` period, rising edges aligned with every other ``clk`` edge. ``axil_*`` only.
   * - ``rst_n``
     - Synchronous reset of the ``clk`` domain, active low.
   * - ``ctrl_rst_n``
     - Synchronous reset of the ``ctrl_clk`` domain, active low.

Both clocks come from one source, so there is no asynchronous crossing.
Edges below are rising edges. A signal that rises or changes at an edge takes
its new value just after that edge, so the next edge is the first to sample
it, and a read accepted at an edge returns the value held before that edge.
Each reset is also the reset of the interface peers on its clock, as with
AXI's ARESETn. The receive source, the write subordinate and the completion
consumer share ``rst_n``, and the AXI4-Lite manager shares ``ctrl_rst_n``. A
peer in reset drives its valid signals low and has nothing outstanding.

.. list-table:: Reset timing
   :header-rows: 1

   * - Reset
     - Minimum length
     - Outputs forced idle
     - Ready again
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``rx_tready``, ``wr_awvalid``, ``wr_wvalid``, ``wr_bready`` and ``cpl_valid`` are low from the second rising ``clk`` edge at which ``rst_n`` is low, until ``rst_n`` is high again
     - ``rx_tready`` rises within 32 ``clk`` cycles after the first edge at which ``rst_n`` is high, while ``CONTROL.enable`` is 1. ``wr_bready`` rises at the second ``clk`` edge at which ``rst_n`` is high.
   * - ``ctrl_rst_n``
     - 4 ``ctrl_clk`` cycles
     - ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and ``axil_rvalid`` are low from the second rising ``ctrl_clk`` edge at which ``ctrl_rst_n`` is low
     - The first ``ctrl_clk`` cycle in which ``ctrl_rst_n`` is sampled high. An access offered in that cycle is accepted.

The minimum length of ``rst_n`` covers the reset pipeline, which registers
``rst_n`` next to its pin and takes four further stages to the lanes at both
ends of the spine, and the deepest handshake that it clears (a line held in
the write manager). Shorter pulses are not supported.

A reset of one domain alone has these effects:

* ``rst_n`` alone clears every record, line, credit, completion entry and
  counter. Records in flight are lost without a completion, and the peers
  that share the reset lose them too. ``CONTROL`` keeps its value, because it
  is on ``ctrl_clk``, and AXI4-Lite accesses go on being served. From the fifth
  ``clk`` edge at which ``rst_n`` is low, the counters and ``STATUS`` read 0.
* ``ctrl_rst_n`` alone returns ``CONTROL`` to its reset value and ends any
  AXI4-Lite access without a response. The ``clk`` domain goes on working
  with the reset value of ``CONTROL`` (enabled, injection on), so traffic
  is not interrupted. Counters keep their values.

Receive stream
--------------

``rx_tdata[255:0]``, ``rx_tkeep[31:0]``, ``rx_tlast``, ``rx_tvalid`` and
``rx_tready`` form an AXI4-Stream subordinate on ``clk``. A record is one
packet: three descriptor beats, then the payload. The payload is the record's
ciphertext followed by its 16-byte tag. Every beat carries 32 bytes except the
last payload beat, which carries the remaining 1 to 32 bytes in its low byte
lanes.

Framing follows the length field. The engine takes ``3 + ceil(L / 32)`` beats
for a record of payload length ``L`` (three beats when ``L`` is 0), and the
next beat starts the next record. ``rx_tlast`` must be high on exactly the
last of these beats, and ``rx_tkeep`` must be all ones on every beat but the
last, whose low ``L mod 32`` bytes (all 32 when that is 0) are kept. A beat
that breaks either rule is counted once in ``FRAMING_ERRORS`` and is still
used as the length field says. Payload bytes past ``L`` in the last beat are
ignored.

.. list-table:: Descriptor beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - 255:0
     - AES key. AES-128 uses bytes 0 to 15 (bits 127:0), and bits 255:128 are then ignored.

.. list-table:: Descriptor beat 1
   :header-rows: 1

   * - Bits
     - Field
   * - 95:0
     - IV, 12 bytes. J0 is IV followed by the 32-bit counter 1.
   * - 199:96
     - AAD, up to 13 bytes, byte 0 in bits 103:96. Bytes past the AAD length are ignored.
   * - 203:200
     - AAD length in bytes, 0 to 13
   * - 207:204
     - Reserved, zero
   * - 223:208
     - Payload length ``L`` in bytes, tag included, 0 to 65,535
   * - 255:224
     - Flow identifier, returned in the completion

.. list-table:: Descriptor beat 2
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - Host buffer address of the first plaintext byte. It must be a multiple of 64.
   * - 71:64
     - Steering tag for cache injection
   * - 72
     - Key size: 0 for AES-128, 1 for AES-256
   * - 73
     - Sync flag: 1 when the record is synced and must be decrypted
   * - 223:74
     - Reserved, zero
   * - 255:224
     - Reserved, zero. The engine uses these bits inside (see the lane's ingress).

A synced record has ``C = L - 16`` bytes of ciphertext, written to the host as
``C`` bytes of plaintext from the buffer address on. An unsynced record is
written as received, all ``L`` bytes with the tag. With ``D`` the bytes
written (``C`` or ``L``), a record makes ``ceil(D / 64)`` writes and takes
``ceil(floor(D / 16) / 4)`` staging lines, because staging holds whole
16-byte words only and the lane keeps a partial last word in its record
table. A record of 16,385 bytes of ciphertext thus takes 256 lines and makes
257 writes.

Records that write nothing never reach a lane. The dispatcher consumes their
beats and posts their completion in order:

.. list-table:: Records completed by the dispatcher
   :header-rows: 1

   * - Case
     - Verdict
     - Bytes written
   * - AAD length over 13, or buffer address not a multiple of 64
     - bad descriptor
     - 0
   * - Synced, ``L`` under 16 (no room for a tag)
     - tag error
     - 0
   * - Unsynced, ``L`` = 0
     - unsynced
     - 0

The first row that matches applies.

A synced record with ``L`` = 16 has no ciphertext. Its tag covers the AAD
alone, and it completes as pass or tag error with nothing written.

Dispatch and flow control
-------------------------

The dispatcher sends a record only when a completion entry is free, and sends
each 64-byte line of payload (two beats) only against a line credit of the
chosen lane, so ``rx_tready`` is held low while the completion queue is full
or the chosen lane has no free line. Among the lanes that have a free record
slot and at least the record's line count free, it picks the one with the
fewest AES blocks queued (dispatched and not yet finished), lowest lane
number on a tie. A record that fits no lane goes to the lane with a free slot
and the most free lines, lowest number on a tie, and streams there. If no lane
has a free slot, the record waits.

Staging in each lane is a ring of 512 lines. A record takes the next lines of
the ring, and lines return to the dispatcher as credits only in ring order:
a line is freed once it has been drained or purged and every older line has
been freed. A younger record that drains first therefore returns nothing
until the older one is done. This keeps a record from being given lines that
an older record still holds.

Write manager
-------------

``wr_*`` is an AXI4 write manager with one ID (no ID signals). Every write is
a single 64-byte beat: ``wr_awlen`` = 0, ``wr_awsize`` = 6, ``wr_awburst`` =
INCR (1), ``wr_awprot`` = 0, ``wr_wlast`` = 1. The AW and W of one write may
be offered in either order, and each write's AW and W are accepted before the
next write's are offered. ``wr_wstrb`` has one bit for each plaintext byte of
the line, so only the last line of a record can have a partial strobe.

.. list-table:: Write hints
   :header-rows: 1

   * - Record
     - ``wr_awcache``
     - ``wr_awuser[8]``
     - ``wr_awuser[7:0]``
   * - Fits staging, tag good, ``CONTROL.inject`` = 1
     - 0b1111 (write-back, allocate)
     - 1
     - steering tag
   * - Streamed, unsynced, or ``CONTROL.inject`` = 0
     - 0b0111 (write-back, no allocate)
     - 0
     - 0

Lines of one record are written in address order. Writes of different lanes
interleave in any order. At most 32 writes are outstanding (AW accepted, B
not yet received). The line merge grants a line only while the tracker's free
entries are at least the lines already in the merge's column pipeline plus
four, one for each column that can grant in the same cycle, so about 24
writes are outstanding at full rate. ``wr_bready`` is high whenever the engine is out of reset.
A B response other than OKAY (0) sets the record's verdict to write error.

Completions
-----------

``cpl_data[63:0]``, ``cpl_valid`` and ``cpl_ready`` form a valid/ready stream
on ``clk``. There is one completion for each record, in the order in which the
records arrived. A record's completion is posted only after its verdict is
known and every one of its writes has its B response. The completion queue
has 64 entries. An entry is counted in use from the record's first accepted
beat until it is freed after its completion is accepted, so the receive stream
is held off while 64 records wait.

.. list-table:: Completion word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Flow identifier from the descriptor
   * - 47:32
     - Bytes written to the host
   * - 50:48
     - Verdict
   * - 51
     - Streamed: the record took the streaming or unsynced path, 0 for records completed by the dispatcher. This does not depend on ``CONTROL.inject``.
   * - 54:52
     - Lane that handled the record, 0 for records completed by the dispatcher
   * - 55
     - Reserved, zero
   * - 63:56
     - Sequence number: the record's arrival count since reset, modulo 256, 0 for the first record after reset

.. list-table:: Verdicts
   :header-rows: 1

   * - Code
     - Verdict
     - Data written
   * - 0
     - Pass
     - All plaintext. Injection hint if the record fitted staging, no-allocate if it streamed.
   * - 1
     - Tag error
     - Nothing if the record fitted staging (lines purged). If it streamed, its plaintext was written with no-allocate before the tag could be checked.
   * - 2
     - Unsynced
     - The whole payload undecrypted, tag included, with no-allocate
   * - 3
     - Write error
     - A write of the record had a B response other than OKAY. This overrides every other verdict.
   * - 4
     - Bad descriptor
     - Nothing

Registers
---------

The registers sit behind a 32-bit AXI4-Lite subordinate on ``ctrl_clk``
(``axil_awaddr[11:0]``, ``axil_araddr[11:0]``, ``axil_wstrb[3:0]``,
``axil_bresp[1:0]``, ``axil_rresp[1:0]``). It takes one write (AW and W
together) and one read at a time. Every response is OKAY. Addresses not in the
table read 0 and ignore writes, and address bits 1:0 are ignored.
``axil_wstrb`` is honoured byte by byte on ``CONTROL`` and ignored by
``COUNTER_CLEAR``. A write takes at least three ``ctrl_clk`` cycles from its
acceptance to the next acceptance. A write to ``CONTROL`` or ``COUNTER_CLEAR``
acts in the ``clk`` domain within four ``clk`` cycles of its acceptance, and a
clear holds the counters at 0 for two ``clk`` cycles. A read and a write of
the same register accepted in one cycle return the old value to the read.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x544C5352
     - Fixed identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000003
     - Bit 0 ``enable``: when 0, the receive port finishes the record it is taking when the write acts and accepts no beat of the next one. Bit 1 ``inject``: when 0, every write uses the no-allocate hint. A record in flight when ``inject`` changes may have lines with either hint. Bits 31:2 read 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - Bits 7:0: lane *i* holds a record. Bits 14:8: completion entries in use. Bits 31:15 read 0.
   * - 0x00C
     - ``COUNTER_CLEAR``
     - WO
     - 0
     - Writing 1 to bit 0 clears every counter. A clear wins over an increment in the same cycle. Reads 0.
   * - 0x010
     - ``RECORDS``
     - RO
     - 0
     - Completions posted
   * - 0x014
     - ``TAG_ERRORS``
     - RO
     - 0
     - Completions with verdict tag error
   * - 0x018
     - ``UNSYNCED``
     - RO
     - 0
     - Completions with verdict unsynced
   * - 0x01C
     - ``WRITE_ERRORS``
     - RO
     - 0
     - Completions with verdict write error
   * - 0x020
     - ``BAD_DESCRIPTORS``
     - RO
     - 0
     - Completions with verdict bad descriptor
   * - 0x024
     - ``STREAMED``
     - RO
     - 0
     - Completions with bit 51 set, unsynced records that a lane handled included
   * - 0x028
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - Beats that broke the ``rx_tlast`` or ``rx_tkeep`` rule
   * - 0x02C
     - ``HOLDOFF_CYCLES``
     - RO
     - 0
     - ``clk`` cycles with ``rx_tvalid`` high and ``rx_tready`` low, counted from the fourth ``clk`` edge at which ``rst_n`` is high

Counters are 32 bits wide, count on ``clk`` and wrap. A counter read returns
its value at the ``ctrl_clk`` edge that accepts the read.

Latencies and depths
--------------------

These figures are those of the RTL. Verification may rely on the bounds in
the sections above, and uses these only where a test needs a cycle count.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - ``rx_tready`` after reset
     - ``rx_tready`` rises at the fourth ``clk`` edge at which ``rst_n`` is high, while ``CONTROL.enable`` is 1
   * - Receive queue
     - Four beats are accepted ahead of a lane that has no free line
   * - Dispatch
     - One cycle to check the lanes and one to choose, from the record's three descriptor beats in the receive queue
   * - Ingress broadcast
     - A beat reaches the lanes of column *c* (0 west to 3 east) *c* + 1 cycles after it leaves the dispatcher
   * - Line merge
     - Three register stages at the western columns and the write manager's landing buffer at the east column. AW and W of a line are offered in the same cycle, at most one line every two cycles.
   * - Completions
     - Posted one cycle after the head entry is ready, at most one every two cycles. An entry is free for a new record five cycles after its completion is accepted.
   * - Bytes written on a write error
     - The bytes that the record's writes carried
   * - Counters
     - A completion is counted five ``clk`` cycles after its handshake, a framing error or hold-off cycle one cycle after its sampling edge

Scan
----

``scan_en`` selects shift, in which ``clk`` and ``ctrl_clk`` both run at
10 ns in phase. Chains hold at most 250 flops and never mix ``clk`` and
``ctrl_clk`` flops. With ``scan_en`` low the scan outputs carry no function.

``N`` is 360. Bits 287:0 carry the lanes' chains, lane *i* on bits
``36i+35:36i``, each with one top register next to its ``scan_in`` pin and
one next to its ``scan_out`` pin, so a lane chain of at most 225 flops is at
most 227 at the pins. A lane's chain pins are on the die edge beside that
lane, north for lanes 0 to 3 and south for lanes 4 to 7. Bits 359:288 carry
the top's own 72 chains, with ``scan_in`` on the west edge and ``scan_out``
on the east edge.

Lane partition
--------------

``tlsrx_lane`` has ``clk`` only. All its ports are on the spine-facing long
edge, ingress on the west half and drain on the east half.

.. list-table:: Lane ports
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and its synchronous reset, already pipelined by the top
   * - ``ing_valid``
     - in
     - A beat for this lane is on the shared ingress bus
   * - ``ing_first``, ``ing_last``
     - in
     - First (descriptor beat 0) and last beat of a record
   * - ``ing_data[255:0]``
     - in
     - Beat, shared by all lanes
   * - ``crd_line``
     - out
     - One staging line returned (one pulse a line)
   * - ``crd_slot``
     - out
     - One record slot returned
   * - ``crd_block``
     - out
     - One AES block finished, H and E(K, J0) included
   * - ``drn_valid``, ``drn_grant``
     - out, in
     - A line is offered. It is taken in a cycle with both high, and the lane offers its next line from the following cycle on.
   * - ``drn_data[511:0]``, ``drn_strb[63:0]``
     - out
     - Plaintext line and its byte strobes
   * - ``drn_line_addr[57:0]``
     - out
     - Host address bits 63:6
   * - ``drn_inject``, ``drn_steer[7:0]``
     - out
     - Injection hint and steering tag
   * - ``drn_tag[5:0]``
     - out
     - Completion entry of the record
   * - ``res_valid``
     - out
     - One-cycle pulse with the record's result. The top always takes it.
   * - ``res_tag[5:0]``, ``res_verdict[2:0]``, ``res_streamed``
     - out
     - Completion entry, verdict (pass, tag error or unsynced) and hint
   * - ``res_length[15:0]``, ``res_lines[10:0]``
     - out
     - Bytes written and number of writes made for the record
   * - ``cfg_inject``
     - in
     - ``CONTROL.inject``, applied line by line
   * - ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, in, out
     - Scan

The dispatcher writes two fields into the reserved bits 255:224 of descriptor
beat 2 before it reaches the lane: bit 224 is set when the record is to
stream, and bits 230:225 hold its completion entry. A lane takes ``C``
ciphertext bytes into staging as whole 16-byte words, and keeps the partial
last word and the tag in its record table. A record's result is posted once
its verdict is known and its last line has been taken. Lines and results
leave a lane in record order: a streamed or unsynced record's lines are
offered as soon as they are ready and every line of the older record in that
lane has been taken or purged. The lane purges a failed record's lines
without offering them.

.. list-table:: Lane timing
   :header-rows: 1

   * - Event
     - Timing
   * - ``drn_valid`` after a take
     - Low in the cycle after the take. A lane offers at most one line every seven cycles.
   * - ``crd_line``
     - Two cycles after the take of the line that frees it, or one pulse a cycle while a purge frees lines
   * - ``res_valid`` and ``crd_slot``
     - Together, two cycles after the record's last ``crd_line``
   * - ``crd_block``
     - One cycle after the AES unit returns the block
   * - Reset
     - One ``clk`` edge with ``rst_n`` low clears the lane. A beat offered at the first edge with ``rst_n`` high is taken.

A record returns ``ceil(floor(D / 16) / 4)`` line credits, which is one fewer
than ``res_lines`` when its last write holds only the partial word.
