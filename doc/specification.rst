Specification of the TLS receive engine
=======================================

The engine decrypts TLS 1.2 and 1.3 records protected with AES-GCM inline,
between the receive parser of a 100 GbE SmartNIC and host memory. The top
(``tlsrx_top``) takes records from a 256-bit AXI4-Stream, gives each one to
one of eight identical lanes (``tlsrx_lane``), and merges the lanes' plaintext
onto one 512-bit AXI4 write manager. A lane lands a record's ciphertext in its
staging SRAMs, decrypts it in place, checks the tag and then writes the
plaintext out as 64-byte lines. The top posts one completion for each record,
in arrival order, on a 64-bit valid/ready stream. Ports, registers, field
layouts and reset timing are in the interface document beside this one, and
the ordering rules that were model-checked are in the ordering document.

The design targets ASAP7 at 1.06 GHz. Eight lanes carry 108 Gb/s of
AES-128-GCM, so a 100 GbE port is decrypted at line rate with some margin.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Cells (planned)
     - Macros
   * - Lane partition
     - ``tlsrx_lane``
     - 8, placed
     - 26,000 (first estimate), 46,482 synthesized, at most 93,000
     - 8 x ``fakeram_256x128``
   * - Top
     - ``tlsrx_top``
     - 1
     - 16,000 of its own (first estimate), 48,080 synthesized, at most 96,000
     - the 8 lanes

The first estimates counted cells of the full library and fewer registers.
The reduced cell list and the registers of the plan (scan stage flops,
channel and column registers) make both levels about three times larger,
so the specification's cell limits are twice the synthesized size of each
level. The outlines are fixed at RTL freeze: a lane at most 34,700 um2 (the
frozen netlist at the starting utilization of 53%), the top at most
350,000 um2 (eight lane outlines, channels of at most 12 um and the spine
that the top's buses need). The layout takes 259.2 x 132.864 um a lane
(34,438 um2) and 1,079.568 x 322.4 um at the top (348,053 um2).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 943.3 ps (1.0601 GHz)
     - Lanes, dispatcher, line merge, write manager, completion queue, counters
   * - ``ctrl_clk``
     - 1886.6 ps
     - AXI4-Lite port and ``CONTROL``, top only

``ctrl_clk`` is divided from the same source as ``clk`` outside the engine, and
its rising edges line up with every other ``clk`` edge at the ports. Every
path between the two clocks is therefore timed as an ordinary synchronous
path, with one ``clk`` period from a ``ctrl_clk`` launch to the next ``clk``
capture and the other way round. There is no asynchronous crossing and no
synchronizer.

The functional mode (``func``) runs both clocks at speed with ``scan_en`` at
0, and clock gates work. Scan shift (``shift``) runs both clocks at 10 ns in
phase with ``scan_en`` at 1, which opens every clock gate. Every flop is a
scan flop, and resets are synchronous, so no flop needs an asynchronous
bypass in test. Chains never mix ``clk`` and ``ctrl_clk`` flops and hold at
most 225 flops, 10% under the limit of 250, so that late changes do not push
a chain over. A lane has 36 chains (at most 220 of its 7,903 flops) and the
top 72 of its own.

Lane
----

A lane has four parts: the AES unit, the GHASH unit, staging with its
ingress and drain, and record control.

AES unit
~~~~~~~~

The AES round is a loop of two register stages. The composite-field S-box is
split inside its inversion, so the first stage holds the input mapping and
about half the S-box, and the second holds the rest of the S-box, ShiftRows,
MixColumns and AddRoundKey. Two blocks in two independent slots alternate
between the stages, so one round takes two cycles for each block, and each
slot finishes a block every 20 cycles (AES-128) or 28 cycles (AES-256). The
unit as a whole therefore gives 16 bytes every 10 or 14 cycles.

Round keys are expanded on the fly by a two-stage pipeline of the same shape,
interleaved the same way, with one key context for each slot. The two slots
are independent, so an AES-128 block and an AES-256 block can be in flight at
once, and a slot that frees at the end of a record starts the next record's
blocks in the following cycle. GCM decryption uses only the forward cipher.

For each record the lane first computes H = E(K, 0) and E(K, J0), which are
the two extra blocks of a record, then one counter block for each 16-byte
word of ciphertext. A record of n words thus occupies the AES unit for
10 (n + 2) cycles with AES-128, odd n included.

GHASH unit
~~~~~~~~~~

GHASH multiplies in GF(2^128) one digit at a time: a carry-less multiply of
the 128-bit operand by a ``GHASH_DIGIT``-bit digit of the other, with the
reduction by x^128 + x^7 + x^2 + x + 1 kept separate, as in decision D-18 of
the Fog-Crypto Core decision log. The digit is 16 bits, so a block takes eight
cycles, and GHASH keeps up with the lane, which feeds it at most one block
every ten cycles. Widths of 16 to 64 bits keep the lane AES-bound, and the
digit width moves the lane's size more than any other parameter. The unit
stores H for each of the two record slots.

GHASH takes the AAD block (zero-padded, left out when the AAD is empty), then
each ciphertext word as the AES path reads it from staging, then the length
block. One staging read thus serves the keystream XOR and GHASH. The tag is
the final hash XOR E(K, J0), and it is compared with the record's received
tag. The GCM definition is NIST SP 800-38D.

Staging
~~~~~~~

Staging holds 2,048 words of 16 bytes in eight banks of
``tlsrx_sram_256x128``, the wrapper of ``fakeram_256x128``. Word *w* lies in
bank *w* mod 8, row *w* / 8. A 64-byte line is four words, in banks 0 to 3
(even lines) or 4 to 7 (odd lines), and a 32-byte ingress beat is two words.
For example line 5 is words 20 to 23, in banks 4 to 7 of row 2.

Staging is a ring of 512 lines. A record takes the next lines of the ring,
and lines are freed only in ring order. A line is freed once it has been
drained or purged and every older line has been freed, and each freed line
returns one credit to the dispatcher. Without this rule a short record that
drains early could return lines that lie between an older record's lines and
the ring's head, and the next record would overwrite the older record (case
S1 of the design review).

Staging holds ciphertext only, as whole words. The descriptor, the tag and a
partial last word stay in the record table. A record of up to 16,385 bytes of
ciphertext (a full TLS 1.2 record, or a full TLS 1.3 record with its
content-type byte) therefore needs at most 256 lines, and two such records
fit. A longer record is staged where a lane has its lines free and streams
otherwise. A record of more than 512 lines always streams.

Each bank serves one access a cycle. AES read-modify-write comes first, then
ingress writes, then drain reads. Ingress writes are buffered, so a beat is
never lost. ``fakeram_256x128`` gives read data in the cycle after the read,
and only that cycle's data is used. Each bank pair's channel registers its
own enables, rows and write data one cycle after the claim, and a read
register in the channel picks bank *p* or *p* + 4, so every wire between the
logic band and the channels runs from a register to a register. Read data
reaches the logic band four cycles after the claim. The kit's simulation model of the macro
ORs a write into the old word, so every simulation of this project uses its
own model, which overwrites.

Record control and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record table has two slots: the record being decrypted and the next one.
Each holds the descriptor, the tag and the partial last word. Record control
issues the AES blocks, sequences GHASH, compares the tag and decides how the
record leaves staging:

.. list-table::
   :header-rows: 1

   * - Case
     - Data path
     - Write hint
     - Verdict
   * - Fits free staging, tag good
     - Decrypted in place, drained after the tag check
     - Cache injection with the steering tag
     - pass
   * - Fits, tag bad
     - Lines purged, nothing written
     - none
     - tag error
   * - Exceeds the lane's free staging
     - Decrypted in order, each line drained as soon as it is decrypted
     - no-allocate
     - pass or tag error, known only at the end
   * - Sync flag clear (unsynced after loss)
     - Passed through staging undecrypted, tag bytes included
     - no-allocate
     - unsynced
   * - Any write answered other than OKAY
     - as above
     - as above
     - write error, which overrides every other verdict

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Function
   * - Dispatcher
     - Spine, west end
     - Parses the descriptor beats, picks a lane, completes records that write nothing, and pipelines the ingress broadcast eastward with one register stage at each lane column
   * - Line merge and write manager
     - Spine, from the lanes to the east end
     - Merges the lanes' lines eastward with one register stage a column and round-robin grants, and makes one AW and one 64-byte W beat a line with a single write ID and a 32-entry tracker of outstanding writes
   * - Completion queue
     - Spine, east end
     - 64 entries in arrival order, taken from a record's first accepted beat and released as a completion once the verdict is in and every write of the record has its B response
   * - Registers
     - Spine, west end
     - AXI4-Lite subordinate on ``ctrl_clk``, control, counters and status

Flow control between the top and the lanes uses credits, so no ready signal
crosses the die in one cycle. The dispatcher keeps for each lane its free
lines, its free record slots and its queued AES blocks, and one count of free
completion entries. Among the lanes with a free slot and enough free lines
for the whole record, a record goes to the one with the fewest queued blocks,
so that short records do not queue behind a long one. If no lane has the
lines, it goes to the lane with a free slot and the most free lines, where it
streams. A payload beat is sent only against a line credit, so the receive
stream is held off while the streaming lane has no space or the completion
queue is full.

In-order completion means that a long record holds back the completions of
later short ones. With 64 entries the receive stream is then held off once
64 records wait. The testbench measures this hold-off for a mix of 16 KB and
256-byte records (run ``mixed_holdoff``), and the figure is recorded in the
run records.

Floorplan
---------

A lane holds about 6,300 scan flops of about 0.36 um2 and about 20,000 other
cells of about 0.13 um2, so about 4,900 um2 of cells, and 11,236 um2 of SRAM
(8 x 16.72 x 84.0 um). At the starting utilization of 53% that is about
30,400 um2, so a lane is about 247 x 123 um, a rectangle of 2:1. The
synthesized lane is larger than planned (46,482 cells and 7,903 flops with
the channel registers), and the floorplan step sizes the core from the
netlist at the same 53%, which gives 258 x 131 um. The run records follow
each synthesis.

Inside a lane (north-row orientation, ports on the south edge) the eight
SRAMs stand in a row along the north edge. They form four pairs, one of each
pair mirrored, with the pin edges of a pair facing a shared channel of 10 to
12 um that holds both banks' address, write-data and read registers. The
logic band along the port edge holds ingress at the west end, AES, key
expansion and GHASH in the middle, and drain and result at the east end. All
ports are on the south edge, ingress on the west half and drain on the east
half, following the flow along the spine.

The top is a rectangle of about 3.35:1, about 1,080 x 322 um. Lanes 0 to 3
form the north row and lanes 4 to 7 the south row, west to east. The south
row is mirrored about the x axis, so every lane's port edge faces the spine.
Channels between lanes are at most 12 um. The spine, about 48 um high, runs
west to east between the rows and holds the top logic and both buses. The
plan's 36 um spine overflowed in global routing, because every horizontal
net of the top runs in the spine, and 1,600 to 1,650 nets cross it near the
completion queue: the drain line bus, the queue's own nets and the lanes'
scan links to the east edge. A 45 um spine still kept 50 overflow after 30
rounds of global routing; a 48 um spine routes without overflow in 11.
``rx_*`` and ``axil_*`` pins are on the west edge and ``wr_*`` and ``cpl_*``
on the east edge, both centred on the spine. The top's own scan chains enter
on the west edge and leave on the east edge. Each lane's 36 chains have
their top pins on the die edge beside that lane (north for lanes 0 to 3,
south for lanes 4 to 7), on M7 at the x of the lane pin they serve, with
their stage flops in the spine next to the lane's pins. With all scan pins
on the west and east edges, 230 to 290 lane scan links ran along the spine
and crossed every cut, and the detailed router left its violations where
they met the completion queue at the east end. Over the lanes, M7 is
vertical and nearly free. ``clk``, ``ctrl_clk`` and
``rst_n`` enter on the north edge at the channel between lanes 1 and 2 and
run down it to the middle of the spine, so both ends of the 1,000 um spine
see the same insertion delay.

A lane routes M1 to M6 and leaves one M6 track in three free over its whole
area, as routing blockages that show as gaps in its LEF abstract. The top
routes signals up to M7, using the free M6 tracks over the lanes for the
ingress and drain buses. M8 and M9 carry power. The two buses are pipelined
once a lane column (about 260 um), so no bus segment crosses more than one
lane.

Power and clock trees
---------------------

The lane's grid uses M1 and M2 rails, M5 vertical straps and M6 horizontal
straps, which are also its power pins, with a macro grid from M5 to the
SRAMs' M4 rails. The top's grid is an M8 and M9 mesh, with M7 straps only
where they drop to the lanes' M6 pins, fed from a bump array. Each staging
SRAM counts as 3 mW. The static drop of 2% per rail is shared out between the
levels, because their drops add: 0.6% inside a lane and 1.4% at the top.

The lane's ``clk`` tree is built inside the lane, and its insertion delay
goes into the lane's timing views. The SRAM clock pins are driven from their
own branch, built early on purpose, because ``fakeram_256x128`` needs 50 ps of
hold on every input. The top's tree reaches the eight lane clock pins along
the spine and balances its own flops to the lanes' mean register arrival. The
``ctrl_clk`` tree is balanced to the ``clk`` tree at the registers that
exchange data, at every corner.

At each level and corner the registers' clock arrivals stay within 60 ps of
one another, which keeps every register within 30 ps of the level's mean,
the window that the port budgets allow. The SRAM clock pins are left out of
that figure, since they lead on purpose. At the top, each lane copy's mean
register arrival (the top's arrival at the lane's clock pin plus the lane's
own insertion delay) stays within 30 ps of the mean of the top's own
registers.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) a ``clk`` path has 943.3 ps, less
28 ps of uncertainty, about 24 ps of scan-flop setup and 5 ps of clock-path
variation, which leaves 886 ps. With the 5% late derate and about 65 ps of
clock-to-output of the LVT scan flop, about 780 ps is left for logic and
wire. The AES stages, the GHASH digit and the bank selects are sized against
that figure. The critical loops are the AES round stage, the key-expansion
stage, the GHASH partial-product tree and the staging read path, which
carries the SRAM access (218 ps on a typical-only view, derated by 10%) plus
the bank select into the drain register. Hold is checked at SS and FF with
8 ps of uncertainty.

Port budgets at the top are external delays counted from the mean clock
arrival at the port registers: 377 ps for the receive stream, 850 ps of the
1,887 ps ``ctrl_clk`` period for AXI4-Lite, 472 ps for the write manager and
424 ps for completions. Every top port is registered next to its pin. A
``wr_*`` output, for example, leaves 943.3 - 472 - 28 = 443 ps from the mean
arrival at its register for clock-to-output (about 65 ps), the port buffer
and the wire to the pin. Because the budget counts from that mean arrival,
the tree's insertion delay is not charged to it, but the registers of one
interface must arrive within 30 ps of their mean (the sign-off's port skew
rule for ASAP7). The ``wr_*`` and ``cpl_*`` output registers are therefore a
plain register stage at the east end of the spine, fed by one branch of the
tree, with the balanced logic a register stage behind them.

Between the levels both sides count from the lane's mean register arrival.
The lane's SDC gives every port a minimum delay of 0 from that mean, so the
lane holds its outputs until its mean arrival plus the hold uncertainty,
and the top balances its own registers to the same mean. The lane's slow
Liberty view gives only its earliest and latest clock tree paths (190.1 and
337.5 ps for the lane of the first ECO round), so the lane's views also
write its registers' mean arrival at SS (303.2 ps), which the top's tree
reads. Balancing to the latest path put the top's registers about 70 ps
after the mean, and the drain columns' hold paths from the lanes then
missed by up to 44.6 ps at FF after repair, with every hold buffer in the
spine; balancing to the midpoint put them about 42 ps before it. What the on-chip variation leaves on the two
trees' separate branches is repaired at the top, next to its capturing
registers. The lanes' scan outputs into the top's stage flops follow the
same rule in shift mode.

Cell list
---------

Product engineering has approved only part of the kit's library. A script
builds the approved set from the installed kit by removing fractional-drive
logic cells (drive names with a ``p``, such as ``xp5`` or ``x1p5``; fillers,
taps and decaps stay), every compound gate with three or more series
transistors in its pull-up or pull-down network (counted from the kit's
transistor netlists), and every SLVT sequential and clock cell. The simple
NAND, NOR, AND and OR gates stay. Every step that can add a cell (synthesis,
clock tree, repair, hold fixing, fill) sees only the approved views. LVT
carries no limit, and flops and clock cells are LVT. SLVT is at most 28% of
the cells in each lane and in the top, counted separately, and no level may
hold an excluded cell.
