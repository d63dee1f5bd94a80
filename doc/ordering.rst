Record ordering
===============

A record passes through four owners on its way to a completion. The
dispatcher takes a completion entry, a record slot in the chosen lane and
one staging line for each 64-byte line of payload. The lane lands the
lines in its staging ring, decrypts them, checks the tag and offers the
lines for draining. The write manager grants lines, turns each into one AW
and one W, and counts the B responses against the record's completion
entry. The completion queue posts the record once its result and every B
response are in, strictly in arrival order. Every resource returns to the
dispatcher as a credit, so no ready signal crosses the spine in one cycle.

We checked this protocol with two Murphi models before writing the top's
RTL. The rules below are what the models need to pass, and every one of
them binds the RTL. Each fault that the models found is described with
the rule that prevents it, and ends as a testbench case.

Rules for the RTL
-----------------

Staging and line credits
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane fills its 512-line staging ring in circular order with a write
pointer, and keeps a release pointer behind it. A line is finished when it
has been granted to the write manager or purged. The release pointer
advances over finished lines only, one line at a time, and each step sends
one ``crd_line`` pulse. A finished line ahead of an unfinished one stays
held and returns no credit.

Line credits count free lines, and a free count is only safe if the free
lines are the next ones the write pointer will use. Releasing a line as
soon as it drains breaks this, because the freed line can sit behind a
line that an older record still holds. At full size the case is:

1. Record A is synced, fits, and takes lines 0 to 255. It decrypts for a
   long time.
2. Record B is unsynced and takes lines 256 to 355. It drains at once and
   returns its slot and 100 line credits.
3. The dispatcher now counts 256 free lines and sends record C, which
   needs 256. C takes lines 356 to 511 and then 0 to 99, which A still
   holds.

With ring-order release, B's 100 lines return nothing until A's lines are
finished, so C waits (or streams in another lane). The first model finds
this case in a ring of three lines (A one line, B one line, C two lines)
when release is out of order, and passes with ring order.

A purged record finishes all its lines in one step, and they return
through the same release pointer. The dispatcher subtracts a line when it
sends one and adds a line only when a ``crd_line`` pulse reaches it. A
credit that arrives a few cycles late therefore only makes the dispatcher
cautious for those cycles.

Record slots
~~~~~~~~~~~~

A lane posts ``res_valid`` for a record only when its verdict is known and
its last line has been granted (or purged). The record slot is freed, and
``crd_slot`` sent, in the same cycle as the result, never earlier. The
drain takes the host address, the hint and the completion entry of each
line from the slot, so a slot freed before its last grant would give the
remaining lines the next record's descriptor. The slot is also the lane's
only record of which completion entry to use.

Streamed and unsynced records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A streamed record offers each line as soon as it is decrypted, and an
unsynced record offers each line as soon as it lands, both before the
record's result. The result follows the last grant, and its
``res_lines`` counts every line granted. Lines of one record are granted
in address order. The models let lines of different records of one lane be
granted in any order, so that an unsynced record could drain completely
while an older synced record is still decrypting, and ring-order release
covers that case.

The RTL is stricter: a lane's drain takes one record at a time, so its
lines and results leave in record order (interface document, Lane
partition). The completion queue relies on this, as the next section
describes, and the models do not cover that mechanism.

Completion entries and B responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each completion entry keeps a write-error flag, a "writes done" flag and,
once the result has arrived, the record's ``res_lines``. The entry is
posted when it is at the head of the queue, its result has arrived and its
count of B responses equals ``res_lines``. The RTL counts B responses per
lane rather than per entry. The tracker keeps each write's lane, and each
lane has one counter that holds the entry being counted and its count.
Because a lane's lines leave in record order and B responses return in AW
order (one write ID), a response for another entry of the same lane means
that the counted record has all its writes, and it sets that entry's
"writes done" flag. An entry is then complete when its flag is set, when
its lane's counter holds it with a count equal to ``res_lines``, or when
``res_lines`` is 0. The models checked the per-entry count, and the per-lane
form rests on the two ordering facts above and on the testbench. B responses can arrive before
the result, since streamed and unsynced lines drain early.

The entry must not be posted on "result arrived and no write of the
record in the tracker". The lane posts its result one cycle after its last
grant, and unless the result path has exactly the same registers as the
merge, the result can reach the queue while the last line is still in the
merge. The second model finds this case within five cycles when the result
path has no registers. With the count, the delay of the result path does
not matter, so the RTL may register results in any way it likes.

For the same reason the tracker may accept, and the queue may count, a
line whose completion entry already holds the record's line count. The
lane itself never offers a line after its result. The RTL should assert
that no B response arrives for a free entry or beyond ``res_lines``.

Entries are counted in use from a record's first accepted beat, numbered in
circular order at dispatch and returned on the ``cpl`` handshake in the same
order, so the entries in use always form one contiguous run from the head of
the queue, and no sequence table is needed. An entry credit reaches the
dispatcher four cycles after the handshake, through one register a column,
and the dispatcher reuses the entry only then.

Write tracker and the column pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain merge has a register stage at each of the three western lane
columns, and the write manager's landing buffer serves as the east
column's stage, and it cannot stall. A column inserts a granted line into an empty stage, so
up to four lines (one for each column) can be granted in one cycle. Every
line that leaves the east end must find a tracker entry, which it holds
until its B response (waiting for AW and W counts as holding).

The write manager therefore enables grants in a cycle only while::

    tracker_free >= lines_in_pipeline + 4

in which 4 is the number of columns that can grant in that cycle (2 in
the second model, whose lanes sit in two columns). The
weaker check that the tracker can take every line already in the pipeline
(a margin of one) is not enough, because the lines granted in the same
cycle are not in the pipeline yet. The second model finds the overflow
with a margin of one as soon as two columns grant in one cycle. If the
enable is registered, it must be computed from the next-state values of
both counts, or else four more entries must be held back.

With 32 tracker entries and a full merge, grants stop once 24 writes are
waiting for AW or a B response. The engine drains about 0.2 lines a cycle
at its full rate (108 Gb/s in 512-bit lines at 1.06 GHz), so 24 entries
cover a B latency of about 120 cycles before the tracker limits
throughput.

Models
------

Both models use the smallest size at which requests collide. Idle fields
are undefined, and the two lanes form a symmetric set in the first model.
The run times are for four threads. The verifiers search breadth first on
several threads, so the state count at which a fault is found varies a
little from run to run.

.. list-table:: Model sizes and runs
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - ``ordering.m``
     - 2 lanes, each with 3 staging lines and 2 record slots, records of 0 to 2 lines, 3 completion entries, tracker of 2
     - 27,805,248
     - 178 s
     - no error
   * - ``ordering.m`` with out-of-order release
     - as above
     - under 40,000
     - 1 s
     - staging overlap
   * - ``pipeline.m``
     - 4 columns, lanes in columns 0 and 2, records of 1 or 2 lines, 3 completion entries, tracker of 3, grant margin of 2
     - 41,745
     - 47 s
     - no error
   * - ``pipeline.m`` with a grant margin of 1
     - as above
     - under 300
     - under 1 s
     - tracker overflow
   * - ``pipeline.m`` with completion on an idle tracker
     - as above
     - under 50
     - under 1 s
     - completion with a line in the merge

Message model
~~~~~~~~~~~~~

``ordering.m`` models each transfer as one atomic step: dispatch of a
descriptor, each line of payload against a line credit, decryption of a
streamed line, verdict (good or bad tag, chosen freely), purge, grant, B
response, result and completion. Credits return to the dispatcher in the
step that frees them. Any message that the receiving state does not
expect is an error: a descriptor with no free slot or while a record is
still arriving, a line with no record, a line written over a held line, a
grant of a line that its record does not hold, a grant from a purged
record, a result for an entry that is not waiting, a B response for a
free entry or beyond the line count, and a credit beyond the ring, the
record table or the queue.

Its invariants state that line, slot and entry credits plus what is held
always add up to the ring, the two slots and the queue, and that the
entries in use form one run from the head. At each completion the model
checks that no write of the record is in the tracker and that no lane
still holds the record. The verifier also reports any deadlock.

A ring of three lines is the smallest in which the staging fault occurs
(A one line, B one line, C two lines). Three completion entries are
needed for A, B and C to be outstanding together.

The model leaves out the column pipelines and every latency (the second
model covers them), the AW and W handshakes (a write holds its tracker
entry from grant to B response), write errors and verdict codes (they do
not change the order), records completed by the dispatcher, and lane
choice by queued work (any fitting lane may be chosen, which includes the
rule). Staged records decrypt in one step, because only their verdict is
visible outside the lane.

Pipeline model
~~~~~~~~~~~~~~

``pipeline.m`` steps the write side cycle by cycle, one rule firing a
cycle, with every input chosen freely in each cycle: the lanes' drain
offers, AW and W acceptance, B responses, ``cpl_ready`` and new records.
It contains the four-stage merge, the tracker, the result path, the
completion queue and the four-register path of entry credits back to the
dispatcher. The lanes post their results one cycle after their last grant
into a result path without registers, which is the worst case for the
completion rule. It checks that the tracker and the merge never hold more
lines than the tracker has entries, that lines of a record reach the
tracker in order and only for a busy entry, that each completion follows
its last B response with no line of the record left in the merge, and
that from every state all records can still complete.

A tracker of two would only ever hold the lines granted in one cycle with
a grant margin of two, so the model uses three, the smallest at which
waiting writes and lines in the merge meet.

The model leaves out the ingress broadcast and the westward line and slot
credits, and places only two lanes. Credits that arrive late only make
the dispatcher's counts lower than the truth, which delays dispatch but
never over-commits a lane, so the first model's immediate credits are the
worst case for ownership. Round-robin fairness is not checked, only that
progress remains possible.

Counterexamples as tests
------------------------

Each counterexample is a case for the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - Staging overlap
     - The seven other lanes each hold two long records, so they have no free slot. Then, back to back: record A synced, AES-256, 16,384 bytes of ciphertext (about 14,400 cycles of decryption); record B unsynced, 6,400 bytes, which can drain at once; record C synced, 16,384 bytes.
     - C does not start in A's lane until A's lines are drained (``rx_tready`` low, or C streams elsewhere). A, B and C complete in order, and every byte in host memory is correct.
   * - Tracker overflow
     - Lanes in all four columns offer lines in the same cycles while ``wr_bvalid`` is held low, then released.
     - Never more than 32 writes outstanding, no line lost or repeated.
   * - Result ahead of its last line
     - A streamed record whose last line waits for ``wr_awready`` while its result arrives, then a long hold of its last B response.
     - The completion follows the last B response.

Running the models
------------------

``make -C model/murphi model`` runs each model with rumur, compiles the
verifier with ``cc -O2 -mcx16`` into ``build/model`` and runs it on four
threads with a limit of five minutes. Only a log that ends in "No error
found" passes, so an error, a deadlock, a time-out or exhausted memory
fails the target. ``make -C model/murphi model-fault`` builds the three
faulty variants (out-of-order release, a grant margin of one and
completion on an idle tracker) and passes only when each verifier reports
its fault.
