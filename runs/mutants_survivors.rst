Surviving mutants at both levels
================================

We ran ``signoff run --only lock,design,bench,coverage,mutants`` at both
levels (four jobs, own output folders) before and after a change to the
testbench, and read each survivor's mutated line against the
specification.

==================  ==============  ==============  ==============  ==============
figure              lane before     lane after      top before      top after
==================  ==============  ==============  ==============  ==============
bench               12 of 12        12 of 12        12 of 12        12 of 12
lines / branches    99.28 / 98.27%  same            99.65 / 98.89%  same
mutants, all        29 of 30        30 of 30        29 of 30        29 of 30
mutants, control    19 of 20        19 of 20        19 of 20        19 of 20
whole run           5 min 27 s      5 min 34 s      10 min 18 s     10 min 56 s
==================  ==============  ==============  ==============  ==============

Lane mutant 8 (``tlsrx_record_table.sv:56``, bit 0 of the constant in
``aad_length > 4'(i)`` inverted) keeps AAD byte 5 of a record whose AAD is
five bytes long, the TLS 1.3 case. The bench always zeroed the bytes past
the stated length, so it could not see it. The record maker now fills them
with nonzero bytes taken from the key (the interface says they are
ignored), so every run draws the records it drew before, and the
``corner_cases`` run ends with one record for each AAD length from 0 to 13.
The mutant now fails ``basic`` and ``corner_cases``: record 190, the new
loop's five-byte record, gets verdict 1 where 0 is expected.

Three survivors remain, and none gets a test:

- Lane mutant 95 (``tlsrx_lane_ingress.sv:186``, the high tail word loaded
  on every payload beat) is equivalent in every legal stream.
  ``slot_tail_high`` is read only by the tag merge, for a synced record
  whose length is not a multiple of 16, and then holds the record's last
  word, which sits in its last beat. The mutant's last load is that beat,
  at the edge that sets ``received_all``, before the check can start, and
  a slot is reused only after its result. This rests on ``ing_last``
  marking the beat that the length says is last, which the top always
  does; sign-off's proof leaves ``ing_last`` free at the lane's ports and
  so could not settle it.
- Top mutant 96 (``tlsrx_drain.sv:177``, ``record_words`` loaded outside
  ``DRAIN_IDLE``) is equivalent: the register is read only in the purge
  and offer states, both at least two cycles after idle, and the slot's
  length is final before the drain leaves idle and stays so until the
  slot's next record.
- Top mutant 2 (``tlsrx_drain_stage.sv:219``, column 1's preference
  between its two lanes inverted) only reorders two results that meet in
  that column, 4 cycles apart. A directed run showed ``cpl_valid`` of two
  records at cycles 169 and 177 in place of 165 and 173, with nothing lost
  and every check passing. The specification gives no order or latency for
  the result merge (the ordering document, section "Completion entries and
  B responses", leaves it free), so no check from the specification can
  catch it without a rule for that merge in the interface.

The runs were not recorded with ``--record``; their reports are under the
build folder of the worktree they ran in.
