Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. A second set of cases came
later from a reading of the plan and the requirements. Each row gives the
failing case, its severity, the fix now in the specification (or why there
is none) and the test or run of this project that covers it. Bench runs are
the ``+test=`` runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Staging held a descriptor line for each record, so a maximum record took 257 or 258 lines and two did not fit in 512. With nine back-to-back 16 KB records the ninth streamed unverified and ``rx_tready`` stayed low for about 5,600 cycles.
     - serious
     - Descriptor, tag and partial last word are held in a two-slot record table. A record of up to 16,385 ciphertext bytes takes at most 256 lines, so two fit.
     - Bench run ``max_records``: nine back-to-back maximum records of each TLS version, none streamed, every verdict pass with the injection hint.
   * - R2
     - The kit's model of ``fakeram_256x128`` ORs a write into the old word and starts unknown, so the first in-place write read back X and every tag failed in simulation.
     - serious
     - The project's own model of the macro, which overwrites on a write, is used by every simulation. Read data is used only in the cycle after the read.
     - Every bench run decrypts in place and reuses lines across records with new data (``basic``, ``workload``).
   * - R3
     - With ``cpl_ready`` held low nothing bounded the completion queue, and with ``wr_bvalid`` low the write tracker grew without bound.
     - serious
     - A completion entry is taken from the record's first accepted beat (64 entries) and returned on the completion handshake. The write manager stops granting lines while its 32-entry tracker cannot take every line in flight.
     - Bench run ``backpressure``, holding each channel low past its depth.
   * - R4
     - Round-robin dispatch put short records behind a 16 KB record in one lane, and in-order release then needed 160 to 440 entries against 64.
     - serious
     - Dispatch to the fitting lane with the fewest queued AES blocks, and back-pressure at 64 entries. The remaining hold-off is a property of in-order completion and is measured for a stated mixed load.
     - Bench run ``mixed_holdoff``, which reports the hold-off and checks the order.
   * - R5
     - ``rst_n`` alone, after an AW was accepted and before its W, left the subordinate pairing the next data with the stale AW. A reset in mid-payload made the dispatcher read ciphertext as a descriptor.
     - serious
     - A domain's reset is also the reset of its interface peers, as with AXI's ARESETn. The interface document gives each port's reset latency and each reset's minimum length.
     - Bench run ``resets``: each reset alone in mid-traffic, both together, at minimum length, from a random start, at each clock phase, and an access in the first cycle after each reset.
   * - R6
     - A record whose third of four writes was answered SLVERR completed as pass.
     - moderate
     - Write-error verdict, set by any response other than OKAY, overriding every other verdict, with its own counter.
     - Bench run ``write_errors``: errors on the first, a middle and the last line of a staged and a streamed record.
   * - R7
     - An unsynced record of 1,040 bytes drained 1,024 bytes and lost its tag bytes.
     - moderate
     - Unsynced records pass the whole payload, tag bytes included, and the completion gives that length.
     - Bench run ``unsynced`` with several lengths, checking every byte in memory.
   * - R8
     - Pairing only blocks of one record cost a whole round trip for every odd block count (100 cycles instead of 90 for seven blocks).
     - moderate
     - Two independent AES slots, each with its own key context, and a freed slot starts the next record at once.
     - Bench run ``corner_cases`` (cycles per record for odd and even block counts, both key sizes) and ``workload`` (sustained rate).
   * - R9
     - Key, IV, a 13-byte AAD, lengths, a 64-bit address and flags take 552 bits, more than two descriptor beats.
     - moderate
     - Three descriptor beats with fixed bit fields.
     - Bench runs with AES-256, a 13-byte AAD and full 64-bit addresses (``basic``).
   * - R10
     - Balancing the top's port registers to the lanes' insertion delay was said to break the ``wr_*`` and ``rx_tready`` budgets.
     - none as stated
     - Port budgets count from the mean clock arrival at the registers, so insertion delay is not charged to them. The clocks now enter in the middle of the north edge, so both ends of the spine see equal insertion.
     - Port budgets and port-register skew in the top's timing sign-off at every corner.
   * - R11
     - The plan left 840 ps for logic. With the scan flop's clock-to-output and setup and clock-path variation about 780 ps remain, leaving the AES stage 25 to 55 ps of margin.
     - moderate
     - The budget is 780 ps. The S-box split, the selects and the GHASH digit are sized against it.
     - Placed timing at the slow corner with scan flops, clock gates, variation and uncertainty, within 5% of the period, before the netlist is accepted.
   * - R12
     - The plan's flop count was about 3,000 a lane against about 4,700 counted, so the scan chains and scan pins were too few.
     - moderate
     - About 6,300 flops a lane, chains of at most 225 flops, ``scan_in`` on the west edge and ``scan_out`` on the east.
     - The project's scan chain check at both levels.
   * - S1
     - Line credits counted free lines without ensuring that the next lines of the ring were free. A short unsynced record behind a long one drained first and returned its lines, and a third record was then given lines that the long record still held.
     - serious
     - Staging is a ring whose lines return as credits only in ring order, even when a younger record drains first.
     - The ordering model (ring release and its out-of-order variant) and bench run ``corner_cases`` (the ring case).
   * - S2
     - A synced record whose payload is shorter than its 16-byte tag gave a negative ciphertext length. The lane waited for words that never came and the in-order completion queue stopped.
     - serious
     - The dispatcher completes a synced record under 16 bytes itself as a tag error, with nothing written and no lane used.
     - Bench run ``corner_cases`` with payloads of 0 to 16 bytes.
   * - S3
     - A host address that is not a multiple of 64 has no defined result, because every line is one 64-byte write.
     - moderate
     - The address must be a multiple of 64. Otherwise the dispatcher completes the record as a bad descriptor, with nothing written.
     - Bench run ``corner_cases`` with a misaligned address.
   * - S4
     - The ``wr_*`` and ``cpl_*`` outputs must be valid 443 ps after the clock edge at the pin, and the clock's insertion to their registers counts against that.
     - moderate
     - As for R10, port budgets count from the mean clock arrival at the port registers, so insertion is not charged to them. The output registers are a plain register stage at the east end, on one branch of the tree, within 30 ps of their mean arrival. The top's clock tree is not built yet.
     - Port budgets and port-register skew in the top's timing sign-off at every corner (not run yet).
   * - S5
     - With the lanes' scan ports moved beside their lanes, the link from a ``scan_in`` stage flop to its lane pin is a few microns long, so a lane whose registers are clocked later than the stage flop can take the new bit in the same cycle (hold at FF, in both modes). The ``scan_out`` side can fail the same way the other way round. The long spine wire had hidden this.
     - moderate
     - The top's tree is balanced to the lanes' register arrival from their timing views, and hold repair with both modes' constraints loaded puts buffers in the spine next to the stage flops.
     - Hold at SS and FF in both modes in the top's timing sign-off, the flat timing check, and the scan shift simulation through every chain.
   * - S6
     - The block now has scan pins on all four edges: 144 on M7 along each of the north and south edges (three more on the north edge with the clocks), so the chip's scan routing has to reach eight groups of 72 pins.
     - moderate
     - The integration notes give the pins by edge, layer and each lane's x range. No chip-level agreement exists beyond the requirements, which fix only the functional edges.
     - The top's floorplan check (make floorplan-top, pin sides by lane), and the top's LEF abstract.
   * - S7
     - A pin at its lane pin's x can fall under one of the lane drops' M7 straps (0.544 um every 10.176 um), and its link would then meet the strap's end.
     - minor
     - Pin placement takes the M7 tracks under the straps and their spacing out before it places the lanes' scan pins.
     - Sign-off's routing and DRC checks.
   * - S8
     - The edge margins have no rows and no cell stands over a lane, so each link from the die edge to the spine is about 137 um of bare M7, driven by a port buffer in the spine.
     - minor
     - Every port keeps its buffer next to its stage flop in the spine. 137 um of M7 is within the electrical limits for the kit's BUFx4 at SS.
     - Sign-off's slew, capacitance and antenna checks.
   * - S9
     - The plan did not say which clock the lane chains' stage flops take. A ``clk`` flop in a ``ctrl_clk`` chain would mix clocks.
     - minor
     - None needed: a lane has only ``clk``, so its chains and their stage flops are ``clk`` chains, and their ports take the ``clk`` budgets.
     - The scan chain check and the clock-domain crossing check of the top.
   * - S10
     - With ``scan_en`` low the ``scan_out`` stage flops still sample the lanes' chain ends every cycle and now drive M7 across a lane, which the lane's own sign-off does not see.
     - minor
     - Accepted: the stage flops are the plan's since R12, only their wire moved. The top's extraction and power include the wire; no coupling analysis is made at either level.
     - The top's power and timing sign-off with its extraction over the lanes.
