Integration of the TLS receive engine
=====================================

The engine is one hard block, ``tlsrx_top``, of 1,079.568 x 322.4 um in
ASAP7. It holds eight placed copies of the lane partition ``tlsrx_lane``
(259.2 x 132.864 um, each with eight ``fakeram_256x128`` staging SRAMs) in
two rows of four, and the top's own logic in a 48 um spine between the rows.
It decrypts TLS records inline between a 256-bit AXI4-Stream receive port on
its west edge and a 512-bit AXI4 write manager on its east edge, on one core
clock of 943.3 ps (1.06 GHz). What each port does is in the interface
document (Interface of the TLS receive engine). This document gives what a
chip needs to place, clock, power and test the block.

The block is not signed off. Its views are those of its current layout: the
lane after the first round of its timing ECO (run ``route_lane_read_selects``)
and the top's second GDS (run ``route_top_trunk_45``). They are good for
floorplanning, power planning and first chip timing. The figures that still
miss their limits are collected in the last section. Every figure names the
run that made it, from the project's table of runs. Run ``handoff_views`` is
the ``make views`` that wrote the hand-off described here.

Hand-off views
--------------

``make views`` writes each level's views under ``build/<level>/handoff``
from the final database of that level, in a folder with its own key. A view
that cannot be written or comes out empty fails the target, and a last check
reads every view for its format before it writes ``manifest.sha256``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - View
     - ``tlsrx_lane``
     - ``tlsrx_top``
     - Notes
   * - Layout
     - ``tlsrx_lane.gds``
     - ``tlsrx_top.gds``, the eight lanes merged
     - The SRAMs are empty cells (below).
   * - Abstract
     - ``tlsrx_lane.lef`` with ``tlsrx_lane.top_obs``
     - ``tlsrx_top.lef``
     - The lane's abstract is the one the top is built with.
   * - Timing model
     - ``tlsrx_lane_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - none
     - The lane's are the top's own views, one corner at a time, from its functional SDC without input drivers. Chip timing reads the top's netlist and parasitics with them, or with the lane's netlist and parasitics.
   * - Netlist
     - ``tlsrx_lane.v``
     - ``tlsrx_top.v``, the lane's module first
     - Fillers, taps and decaps are left out.
   * - Parasitics
     - ``tlsrx_lane_SS.spef``, ``_TT``, ``_FF``
     - ``tlsrx_top_SS.spef``, ``_TT``, ``_FF``
     - The top's stop at the lanes' pins.
   * - Constraints
     - ``tlsrx_lane_func.sdc``, ``tlsrx_lane_shift.sdc``
     - ``tlsrx_top_func.sdc``, ``tlsrx_top_shift.sdc``
     - Written from the final database.
   * - Reports
     - pins, clocks at each corner, cells by Vt
     - pins, clocks at each corner, cells by Vt
     - ``<level>_pins.txt``, ``<level>_<corner>_clocks.rpt``, ``cell_report/``

A few points need care when these views are read:

- The kit has no layout of ``fakeram_256x128``, so both GDS files carry it
  as an empty cell, eight times in each lane. The chip's GDS merge must
  bring in the real SRAM's layout, and the SRAM's timing comes from a
  typical-only view, derated by 10% in place of 5%.
- The kit has one set of extraction rules. The three SPEF files of a level
  therefore carry the same parasitics, and the corners differ only in their
  cell libraries.
- The lane's abstract blocks M1 to M4 whole and M5 only in a band along its
  pins. The rest of M5 and the M6 strips beside its free tracks are in
  ``tlsrx_lane.top_obs``, which the top turns into its own obstructions over
  each lane. The abstract alone is not a full keep-out of the lane.
- The constraints give each port budget against the register nearest the
  mean clock arrival of its clock (a ``-reference_pin``), so they hold only
  with the hand-off netlist.

The cell report counts every master of each level's final database, the
top's own cells only, against the approved cell list.

.. list-table:: Cells by Vt (run ``handoff_views``)
   :header-rows: 1

   * - Level
     - Logic cells
     - LVT
     - RVT
     - SLVT
     - Excluded
     - Physical only
     - Macros
   * - ``tlsrx_lane``
     - 51,473
     - 48,056
     - 3,400
     - 17 (0.03%)
     - 0
     - 282,240
     - 8 SRAMs
   * - ``tlsrx_top``
     - 66,124
     - 56,154
     - 9,864
     - 106 (0.16%)
     - 0
     - 1,575,993
     - 8 lanes

The specification's limits are an SLVT share of at most 28% at each level
and no excluded cell, and both levels meet them.

Pins and interfaces
-------------------

Every signal pin is on an edge, 0.192 um long, on a track of its layer with
the tracks on either side left empty. The buses alternate between M4 and M6
so that they fit the spine's height, and each edge's interfaces are centred
on the spine. The positions below are pin centres from the block's lower
left corner (run ``handoff_views``, ``tlsrx_top_pins.txt``), except the scan
rows, which come from the pin stage of run ``route_top_seventh``, where the
lanes' chain pins moved beside their lanes.

.. list-table:: Pins of ``tlsrx_top``
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - Edge
     - Layers
     - Span (um)
   * - ``rx_*`` receive stream
     - 290
     - 1
     - west
     - M4, M6
     - y 150.108 to 175.504
   * - ``axil_*`` registers
     - 65
     - 41
     - west
     - M4, M6
     - y 158.268 to 166.032
   * - ``ctrl_rst_n``
     - 1
     -
     - west
     - M6
     - y 166.160
   * - ``wr_*`` write manager
     - 5
     - 673
     - east
     - M4, M6
     - y 140.412 to 187.920
   * - ``cpl_*`` completions
     - 1
     - 65
     - east
     - M4, M6
     - y 159.420 to 166.160
   * - ``ctrl_clk``, ``clk``, ``rst_n``
     - 3
     -
     - north
     - M5
     - x 539.100, 539.772, 540.444
   * - ``scan_en``
     - 1
     -
     - west
     - M4
     - y 2.412
   * - ``scan_in[359:288]``, top chains
     - 72
     -
     - west
     - M4
     - y 7.932 to 318.348, above and below the buses
   * - ``scan_out[359:288]``, top chains
     -
     - 72
     - east
     - M4, M6
     - y 136.140 to 192.208, next to the buses
   * - ``scan_in`` and ``scan_out[36i+35:36i]``, lanes 0 to 3
     - 144
     - 144
     - north
     - M7
     - beside lane *i*: x 6.544 to 262.992 (lane 0), 276.560 to 533.008, 546.576 to 803.024 and 816.592 to 1,072.976 (lane 3)
   * - ``scan_in`` and ``scan_out[36i+35:36i]``, lanes 4 to 7
     - 144
     - 144
     - south
     - M7
     - beside lane *i*, at the same x as lane *i* - 4
   * - ``VDD``, ``VSS``
     -
     -
     - whole area
     - M9
     - 84 straps each, 1.6 um wide

The north edge thus carries 291 pins (the lanes' 288 scan pins and the
three clock and reset pins) and the south edge 288, all of the lanes' scan
pins on M7 at about 3.6 um. A chip-level scan route must reach each lane's
72 pins from outside the block, since M8 and M9 over it carry power.

``clk``, ``ctrl_clk`` and ``rst_n`` enter at the channel between lanes 1
and 2 and run down it to the middle of the spine, so that both ends of the
spine see the same insertion delay.

Port budgets are external delays counted from the mean clock arrival of
their clock's registers. The constraints name as reference the register
nearest that mean at every corner, ``u_write_manager/gen_buffer[0].u_line.u_register.q[26]``
for ``clk`` and ``u_regs.write_word[5]`` for ``ctrl_clk``. The chip's side
of each path must fit in its budget, with the 28 ps setup and 8 ps hold
uncertainty already taken from the period.

.. list-table:: Port budgets in functional mode
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay (max)
     - Output delay (max)
     - Minimum delay
   * - ``rx_*``
     - ``clk``
     - 377 ps
     - 377 ps
     - 0
   * - ``axil_*``
     - ``ctrl_clk``
     - 850 ps
     - 850 ps
     - 0
   * - ``wr_*``
     - ``clk``
     - 472 ps
     - 472 ps
     - 0
   * - ``cpl_*``
     - ``clk``
     - 424 ps
     - 424 ps
     - 0
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 472 ps
     - 472 ps
     - 0
   * - ``ctrl_rst_n``, ``scan_in[288]``, ``scan_out[288]``
     - ``ctrl_clk``
     - 472 ps
     - 472 ps
     - 0

Every input is timed as driven by a ``BUFx4_ASAP7_75t_L`` and every output
with a 5 fF load, so the chip's drivers must be at least that strong and its
loads no larger. In shift mode every scan and interface port has 2,500 ps of
the 10 ns period for the tester, each way.

Clocks
------

``clk`` (943.3 ps) and ``ctrl_clk`` (1,886.6 ps) must come from one source,
with every rising edge of ``ctrl_clk`` on a rising edge of ``clk`` at the
pins. The block has no synchronizer: every path between the two clocks is
timed as an ordinary synchronous path of one ``clk`` period. The
constraints declare both clocks at their pins without source latency, so the
chip's jitter and any skew between the two pins must fit in the 28 ps setup
and 8 ps hold uncertainty. The specification does not say how much of that
uncertainty is the chip's, so the chip's share is an open item.

Both trees are built inside the block. The table gives the rising clock
arrival from each clock pin to the registers at each corner, on the flow's
extraction of the final layouts, midway between the early and the late
arrival as the port budgets count it. The top's rows leave the lanes out,
and behind each lane's clock pin the lane's own tree adds the last row.

.. list-table:: Clock arrival in ps, min / mean / max (run ``handoff_views``)
   :header-rows: 1

   * - Registers
     - SS (0.63 V, 100 C)
     - TT (0.7 V, 25 C)
     - FF (0.77 V, 0 C)
   * - Top, every ``clk`` register (13,756)
     - 753.7 / 831.8 / 907.7
     - 567.4 / 631.8 / 698.7
     - 461.4 / 517.3 / 578.7
   * - Top, every ``ctrl_clk`` register (55)
     - 768.7 / 777.5 / 785.2
     - 583.3 / 592.0 / 599.9
     - 475.6 / 484.6 / 492.7
   * - ``rx_*`` port registers (1,106)
     - 759.8 / 766.1 / 771.9
     - 573.0 / 578.3 / 583.7
     - 465.9 / 471.1 / 476.4
   * - ``axil_*`` port registers (52)
     - 768.7 / 777.7 / 785.2
     - 583.3 / 592.2 / 599.9
     - 475.6 / 484.8 / 492.7
   * - ``wr_*`` port registers (649)
     - 823.3 / 844.7 / 855.1
     - 627.3 / 644.5 / 656.5
     - 515.0 / 529.8 / 542.5
   * - ``cpl_*`` port registers (65)
     - 838.6 / 870.9 / 907.3
     - 636.1 / 665.3 / 698.3
     - 520.3 / 547.8 / 578.3
   * - ``scan_*`` port registers on ``clk`` (718)
     - 762.6 / 807.9 / 856.1
     - 575.0 / 613.5 / 653.5
     - 467.5 / 502.3 / 538.9
   * - Lane clock pins in the top (8)
     - 440.8 / 459.4 / 485.5
     - 337.7 / 353.2 / 375.2
     - 279.2 / 292.6 / 311.9
   * - Lane registers from the lane's clock pin (7,903)
     - 250.8 / 306.0 / 354.4
     - 186.9 / 229.3 / 273.2
     - 150.8 / 186.0 / 227.9

The chip's clock must therefore provide:

- ``clk`` and ``ctrl_clk`` at the block's pins from one source, edges
  aligned, with jitter and pin-to-pin skew inside the uncertainty above.
- Chip registers on every interface clocked to arrive with the block's
  mean register arrival of the same clock at the same corner. For ``clk``
  that is 831.8 ps after the block's ``clk`` pin at SS, 631.8 ps at TT and
  517.3 ps at FF, and for ``ctrl_clk`` 777.5, 592.0 and 484.6 ps. Any
  difference moves the budget by the same amount, one way for setup and the
  other for hold.
- In shift mode, both clocks at 10 ns and in phase.

The port registers sit apart from that mean, and the block's own side of
each port path includes the offset. At SS the ``rx_*`` registers' mean lies
65.7 ps before the ``clk`` mean and the ``cpl_*`` registers' 39.1 ps after.
The specification counts the budgets from the mean of the port registers
alone (section Timing budget), which the constraints do not do, so a
budget there and in the constraints differ by that offset.

The specification keeps the port registers of one interface within 30 ps
of their mean. At SS the ``rx_*`` registers lie within 6.3 ps of theirs,
``axil_*`` within 9.0 ps and ``wr_*`` within 21.4 ps, but ``cpl_*`` only
within 36.4 ps. The ``cpl_*`` registers sit under the tree's east taps,
where the spine is most crowded. Sign-off, which counts the port registers
of all interfaces together, read a port register skew of 75.5 ps at SS
against its 47.2 ps (run ``signoff_top_second``).

Resets
------

Both resets are synchronous and active low, and each is timed as an input
on its own clock (472 ps budget). The chip must drive each one from a
register on that clock, with the clock running during reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Outputs idle
     - Ready after release
   * - ``rst_n``
     - ``clk``
     - 16 cycles
     - from the second edge with ``rst_n`` low
     - ``rx_tready`` within 32 cycles while ``CONTROL.enable`` is 1, ``wr_bready`` at the second edge with ``rst_n`` high
   * - ``ctrl_rst_n``
     - ``ctrl_clk``
     - 4 cycles
     - from the second edge with ``ctrl_rst_n`` low
     - an AXI4-Lite access in the first cycle is accepted

Either reset may be applied or released alone, and no order of release is
needed. A ``clk`` domain that leaves reset first runs with the reset value
of ``CONTROL`` (enabled, injection on) until the control domain is out. Each
reset is also the reset of the interface peers on its clock, as with AXI's
ARESETn. The reset lengths and this independence are in the interface
document, section Clocks and resets, and the bench run ``resets`` covers
each reset alone in mid-traffic, both together and the minimum lengths
(design review, case R5).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's 0.7 V
nominal. Inside each lane, M1 and M2 rails feed M5 and M6 straps, and the M6
straps are the lane's supply pins. The top's grid is an M8 and M9 mesh of
1.6 um straps at a 12.8 um pitch, M5 straps from the spine's rails up to the
mesh, and M7 straps over each lane (0.544 um at 10.176 um, 26 a rail and
lane, all inside the lane's M6 pins) that drop onto the lane's M6 pins. The
block's supply pins are its M9 straps.

The top's static drop was judged with bumps as the only sources, each rail
on a 50 um grid with 16 um pads, the two rails' grids half a pitch apart
both ways and the whole array centred on the die. In um from the lower
left corner, the ``VDD`` bumps stand at x = 14.784 + 50 i (i = 0 to 21)
and y = 11.2 + 50 j (j = 0 to 6), and the ``VSS`` bumps at
x = 39.784 + 50 i (i = 0 to 20) and y = 36.2 + 50 j (j = 0 to 5). A bump
feeds every M9 strap of its rail under its pad at three points 6 um apart,
588 points on ``VDD`` and 468 on ``VSS`` (``flow/tlsrx_top/bumps.py`` and
the sign-off configuration's ``[power]`` section). The drop figures below
hold for this bump map only, so the chip's bumps must match it or the drop
must be judged again.

The workload run drew 521.89 mW at TT on the whole block on its second
GDS, each lane's own run counted in (run ``signoff_top_second``), and the
top's own cells 25.56 mW on its third (``signoff_top_third``). Divided by
0.7 V the whole is about 746 mA. No current was measured as such, and the
dynamic drop and the current peaks have not been analysed. The lane alone
drew 62.04 mW, 47.84 mW of it in the SRAMs' Liberty power (run
``signoff_lane_estimate``). The SRAM figure is an estimate from the kit's
model.

.. list-table:: Static drop, each rail (of the specification's 2%)
   :header-rows: 1

   * - Level
     - Budget
     - Measured
     - Run
   * - ``tlsrx_lane``
     - 0.6% (4.2 mV)
     - 0.38% (2.63 mV)
     - ``signoff_lane_estimate``
   * - ``tlsrx_top``
     - 1.4% (9.8 mV)
     - ``VDD`` 1.225% (8.58 mV), ``VSS`` 1.366% (9.56 mV)
     - ``check_ir_top_third``

The two levels' drops add, so the 2% is shared out between them; together
they take 1.741%. The top's figure is the project's own check
(``make check-ir``), which spreads each lane's current along its M6 straps
at its M5 crossings. Sign-off's own IR item puts a lane's whole current at
the middle of each strap shape and reads 16% there, which is listed as a
fault of the command (``runs/ir_top_trace.rst``). Both measure from the
bump points down, so the drop in the chip's package and bumps is not in
these figures.

Layers, keep-outs and fill
--------------------------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1 to M6
     - Lane routing and supplies, with every third M6 track over a lane left free
   * - M1 to M7
     - Top cells and signal routing, with the buses on the free M6 tracks over the lanes
   * - M7 to M9
     - Top supplies: drops over the lanes on M7, mesh on M8 and M9
   * - V9 and Pad
     - Left to the chip for the bumps

The top's abstract blocks M1 to M9 over the whole outline, so no chip route
or cell may enter the block below the bump layer. The pins are reached from
outside on their own layers. Inside the block, rows keep 5.184 um off the
west and east edges and 4.32 um off the north and south edges for the pin
escapes, and the lanes keep a 1 um placement halo (0.9 um above and below
for the grid). No chip-level halo around the block was assumed or checked.

Every row is filled with plain filler cells of the neighbours' Vt and no
decap, because decaps placed after routing can break the M1 spacing. No
metal fill has been inserted at either level, so metal density is left to
the chip's fill and DRC.

Scan
----

Every flop of the function is a scan flop, and the resets are synchronous,
so no flop needs an asynchronous bypass in test. ``scan_en`` high selects
shift, in which ``clk`` and ``ctrl_clk`` both run at 10 ns (100 MHz)
in phase and every clock gate is open. Chains never mix the two clocks.

.. list-table:: Scan chains of the hand-off netlist (run ``handoff_views``)
   :header-rows: 1

   * - Bits
     - Chains
     - Clock
     - Flops at the pins, longest
   * - 287:0, lane *i* on ``36i+35:36i``
     - 288, 36 a lane
     - ``clk``
     - 222 (220 in the lane and the top's two stage registers)
   * - 288
     - 1
     - ``ctrl_clk``
     - 55
   * - 359:289
     - 71
     - ``clk``
     - 204

The tester supplies ``scan_en``, the 360 ``scan_in`` bits, both clocks at
10 ns in phase and the two resets, and reads the 360 ``scan_out`` bits, each
port with 2,500 ps of the period. A full load takes 222 shift cycles, about
2.2 us. The scan shift check shifted a pattern through every one of the 360
chains of the hand-off netlist (77,035 flops), and shift-mode timing holds
but for the hold miss listed below. ``scan_en`` is held constant in both
modes, so no figure bounds its own change between shift and capture, and
capture at speed is timed only as the functional mode.

Limits and open items
---------------------

The block is built for 943.3 ps on ``clk``, at which eight lanes carried
108.34 Gb/s of AES-128-GCM against the specification's 108.0 (bench run
``workload``). A lane stages a record of up to 16,385 ciphertext bytes
whole, and longer records stream with the no-allocate hint. The write
manager keeps at most 32 writes outstanding, and the completion queue holds
64 records, so the receive stream is held off while 64 records wait. With
16 KB records mixed with 256-byte records the hold-off was 24,682 cycles in
all, the longest 11,157 (bench run ``mixed_holdoff``).

.. list-table:: Open items
   :header-rows: 1
   :widths: 18 32 34 16

   * - Item
     - Figure
     - Cause
     - Run
   * - Top setup and hold
     - setup -105.5 ps at SS (34 endpoints) and -47.5 ps at ``cpl_data[8]``, hold -44.6 ps at FF and -59.8 ps in shift mode at SS
     - Setup in the completion queue. Hold on the lanes' drain outputs into the third drain column, and in shift mode on a lane's ``scan_out`` into its stage flop.
     - ``signoff_top_second``
   * - Top routing and LVS
     - 3,772 router violations, 158 LVS shorts
     - 2,078 are M6 spacing of top wires on the free tracks to the lanes' strips, whose 32 nm rule width is in the flow but not yet run
     - ``route_top_trunk_45``, ``signoff_top_second``
   * - Top DRC
     - not run on the second GDS
     - Left out while the router's violations stand. The first GDS had 170,476 markers, most of them at the grid's via stacks, which the flow has changed since (not yet judged).
     - ``signoff_top_drc_congested``
   * - Top static drop
     - ``VDD`` 16.12%, ``VSS`` 16.68% against 1.4%
     - Worst inside two lanes, not yet traced
     - ``signoff_top_second``
   * - Top clocks
     - register spread 154.0 ps at SS against 60, port register skew 75.5 ps against 47.2, clock slew 82.3 ps at 49 pins against 60
     - The registers under the east taps (completion queue, write manager) come late
     - ``handoff_views``, ``signoff_top_second``
   * - Port budget reference
     - ``rx_*`` port registers 65.7 ps before the ``clk`` mean at SS, ``cpl_*`` 39.1 ps after
     - The constraints count from the mean of every register of the clock, the specification from the port registers' mean
     - ``handoff_views``
   * - Lane copies against the top
     - lane registers about 66 ps ahead of the top's mean at SS, 49 ps at TT and 39 ps at FF, against 30
     - The top's own registers arrive late on average, most of all under the east taps. A copy's figure is its clock pin's arrival plus the lane's mean.
     - ``handoff_views``
   * - Top electrical
     - 240 pins over 320 ps slew at SS
     - Worst 518 ps at ``wire25915/A``, then ``scan_out[356]`` at 511 ps
     - ``signoff_top_second``
   * - Top ECO
     - stopped at 12,694 router violations
     - Hold buffers in the completion queue left pins without access
     - ``eco_top_retry``
   * - Lane setup
     - -22.1 ps at SS on 3 endpoints
     - ``u_ctrl/ghash_blk_slot`` into ``slot_pass[0]``, which the ECO's second round is to repair
     - ``signoff_lane_read_selects``, ``handoff_views``
   * - Lane routing and LVS
     - 41 checker violations, 11 traced shorts, 7 LVS shorts
     - At the mouth of pair 1's channel
     - ``signoff_lane_read_selects``
   * - Lane clocks
     - register spread 103.7 ps at SS and 77.1 ps at FF against 60, clock slew 74.6 ps at 14 pins against 60, port register skew 54.9 ps against 47.2
     - Staging ingress row registers
     - ``handoff_views``, ``signoff_lane_read_selects``
   * - Lane electrical
     - 37 pins over 320 ps slew at SS
     - Record table data pins
     - ``signoff_lane_read_selects``
   * - SRAM views
     - no layout, typical timing only
     - The kit's ``fakeram_256x128``
     -
   * - Chip share of the clock uncertainty
     - none set
     - The specification gives 28 ps and 8 ps without saying how much is the chip's
     -
   * - Whole sign-off run of the top
     - none
     - The top has been judged in parts
     - ``signoff_top_second``
