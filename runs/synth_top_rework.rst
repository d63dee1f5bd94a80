Top rework for timing, size and scan ports
==========================================

The first synthesis of the top (``synth_first``) missed setup by 132 ps with
ideal clocks, in the dispatcher's lane choice, and held 53,970 logic cells
against the sign-off's size bar of 48,000 (1.5 times the planned 32,000,
buffers and ties left out). The lanes' scan pins also ran straight to the
edge pins, up to 1,000 um away, which fails the 472 ps functional port
budget because the kit's scan flops keep a setup check on their scan input.

We made four changes to the top's RTL and reran ``make synth-top`` and the
whole testbench after each one.

- The dispatcher now compares every pair of lanes in its check cycle,
  registers the 28 results, and picks the winner in the next cycle with two
  gate levels. The dispatch rules are unchanged.
- Every lane chain has a register next to its ``scan_in`` pin and one next
  to its ``scan_out`` pin, so the long wire gets a full cycle.
- The completion queue counts B responses per lane rather than per entry
  (see the ordering document, section Completion entries and B responses),
  and the 64-entry head read is written as an AND-OR of one-hot selects.
  Yosys had built a binary mux tree there, and with no mux cell in the
  approved list every 2:1 mux cost two cells. The write manager's and the
  receive queue's reads were rewritten the same way, and the head's ready bit
  is registered.
- The write manager's landing buffer serves as the east column's stage, and
  strobes travel along the merge as the index of the last byte.

.. list-table:: ``make synth-top``, OpenSTA at SS on the netlist, ideal clocks, no wires
   :header-rows: 1

   * - State
     - Cells
     - Flops
     - Logic cells (bar 48,000)
     - Worst setup slack
   * - Start
     - 58,054
     - 14,597
     - 53,970
     - -132 ps
   * - Dispatcher choice in two cycles
     - 59,092
     - 14,650
     - 54,891
     - +194 ps
   * - Scan port registers
     - 60,722
     - 15,162
     - 56,421
     - +194 ps
   * - Per-lane counting, narrower reads, east column fold, strobe index
     - 54,568
     - 13,730
     - 50,742
     - +196 ps
   * - AND-OR head reads
     - 47,860
     - 13,730
     - 44,569
     - +144 ps
   * - Registered head readiness
     - 47,857
     - 13,731
     - 44,571
     - +210 ps

All twelve bench runs passed after each step, with 108.34 to 108.35 Gb/s on
the workload run. The strobe index saved little, because each registered
column stage grew by about 130 cells for its encoder. The per-lane count
rests on two ordering facts (a lane's lines leave in record order, and B
responses return in AW order with one write ID), which the Murphi models do
not cover, so that mechanism is verified by the testbench alone.

Not run at this point: placement of the new netlist, mutants, gate-level
simulation and equivalence.
