Lane: the mouth of pair 1, the clock tree and the slot_pass setup path
======================================================================

The lane's sign-off run on the first ECO round (``signoff_lane_read_selects``)
left routing, LVS, clock slew, port register skew, the clock skew of the
project's own check and one setup path open. We traced each on the layouts
of ``make views-lane`` at d6a40dd (``build/tlsrx_lane/eco/final.odb``, its
global route ``11_groute.odb`` and sign-off's extraction) and judged the
fixes at the tree stage and at global route, in a worktree with copies of
those databases. No detailed route, ECO or sign-off ran on the fixes.

Mouth of pair 1
---------------

The router's 72 violations are 31 M6 spacing markers between clock wires
and the free-track obstructions, which sign-off's checker does not count,
and the 41 that it does. 37 of the 41 lie in x 97.7 to 99.75 um, y 43.4 to
45.1 um, just under the lower end of bank 5's pin edge (x 100.296 um,
lowest read data pin ``rd_out[0]`` at y 47.81 um). The other four lie at
x 95.6 to 97.0 um, y 61.1 to 63.0 um, two of them against a VDD stack::

    Short/M3: VSS and u_staging/g_channel[1].u_read.d[76] at 99.737 43.740 um
    Short/M3: VSS and u_staging/g_channel[1].u_read.d[88] at 99.737 44.820 um

Every net between a channel and the logic band passes below the SRAMs'
lower edge, since the SRAMs block M1 to M4 and their M4 pins are reached
only from the side (``macroValidPlanarAp 1602``, ``macroValidViaAp 0`` in
the pin access report). Pair 1's mouth carries far more of them than the
others, and global route fills it on every layer without reporting an
overflow. Figures for the 12 x 6 um box under each channel, on the main
run's ``11_groute.odb``:

.. list-table::
   :header-rows: 1

   * - Pair
     - Nets through the mouth
     - Cells, area share
     - Signal pins
     - Global route use M2 / M3 / M4 / M5 / M6
   * - 0
     - 224
     - 231, 38%
     - 775
     - 69 / 63 / 44 / 51 / 62%
   * - 1
     - 557
     - 190, 42%
     - 657
     - 89 / 91 / 83 / 85 / 90%
   * - 2
     - 373
     - 251, 46%
     - 932
     - 89 / 78 / 75 / 69 / 85%
   * - 3
     - 196
     - 44, 11%
     - 143
     - 57 / 59 / 50 / 42 / 64%

Most of pair 1's nets are the 128 read data leaving the channel and about
340 coming in from the band, 194 of them from placement buffers, 42 the
decrypt block's cipher data and 40 from the ingress copy. Global route had 48 of the mouth's 180 M3
gcells and 64 of its M6 gcells full. In the 4 x 6 um corner under bank 5's
pin edge the placer had put 64 cells (41% of the area, 222 signal pins):
bank 5's data registers and write-data selects, nine repair buffers and
the scan-enable buffer ``load_slew8022`` (BUFx16f). The core grid adds to it. A VDD and a VSS M5 strap fall in
bank 5's halo, 0.3 to 0.6 um from the pin edge, and pdngen stops them at
the halo's lower edge (y 46.7 um) but still stacks them down to every M2
rail below, so their M3 and M4 pads stand every 0.27 um where the bank's
read data comes down. The two VSS shorts above are on those pads.

``lane_macros.tcl`` now cuts the rows out of a corner of 4 x 6 um under
each SRAM pin edge (``mouth_width``, ``mouth_depth``). No later step can
place a cell there, and pdngen draws no rail and so no stack. A hard
placement blockage was tried first and failed the placement check, since
the taps are placed inside it. We judged the cut in two ways, both with the tree stage that balanced
subtrees (below). On the main run's placement, the corners were cut, their
cells legalized out and their supply stacks removed (``corner``); the same
tree stage without the cut is the reference (``tree only``). The flow was
also run from the macro stage to global route, which places anew.

.. list-table:: Global route, pair 1's mouth and bank 5's corner
   :header-rows: 1

   * - Figure
     - Main run
     - ``tree only``
     - ``corner``
     - Flow from the macro stage
   * - Cells in pair 1's mouth, area share
     - 190, 42%
     - 192, 43%
     - 106, 25%
     - 68, 15%
   * - Signal pins in pair 1's mouth
     - 657
     - 664
     - 378
     - 232
   * - Full gcells in the mouth, M2 / M3 / M4 / M5 / M6 (of 180)
     - 54 / 48 / 38 / 7 / 64
     - 58 / 31 / 40 / 19 / 61
     - 41 / 25 / 28 / 19 / 30
     - 24 / 22 / 31 / 7 / 119
   * - Use in bank 5's corner, all layers (M3)
     - 89% (91%)
     - 89% (89%)
     - 86% (86%)
     - 85% (79%)
   * - Overflow, extra rounds
     - 0, 14
     - 0, 19
     - 0, 12
     - 0, 21
   * - Wirelength
     - 684,716 um
     - 700,917 um
     - 683,144 um
     - 744,912 um

On the same placement and tree the cut relieves the mouth (half as many
full M6 gcells, a quarter fewer on M2, M3 and M4) and shortens the global
route. Through the flow, global placement came out 9% longer (detailed
placement HPWL 488,835 um against 447,983 um), that run's global route
needed 21 rounds and M6 filled in the mouth, so a second placement should
be compared before the change is taken as free. The ``corner`` run's global
route also read -184.0 ps of setup before repair, on one unbuffered net of
the write buffer (``u_buffer.u_register.q[98]``, 80.2 fF) that the repair
stage buffers; the repair stage was not run on it. Neither the detailed
router nor sign-off has seen the cut.

Clock tree
----------

Our probe of the sign-off extraction reads the same figures as sign-off::

    clock slew worst 74.6 ps at u_staging/ingress_row[4]$_DFFE_PP_/CLK, 14 pins over 60   (TT)
    port registers 1188, worst -54.9 ps at u_staging/g_bank[7].u_data.u_register.q[29]$_DFF_P_/CLK, 2 over 47.2   (SS)

The slew pins have two causes. ``ingress_row[4]`` and
``g_channel[3].return_high`` were each alone in a cluster, so the builder
hung them straight on branch nets of the register tree
(``clknet_3_6_0_clk_regs``, ``clknet_3_7_0_clk_regs``), one stage ahead of
their neighbours (38 and 29 ps early at the tree stage) and on the
branch's slew. The other twelve are on leaves of 30 registers, seven
``cipher_text`` registers of ``clkbuf_leaf_75_clk_regs`` at 61.1 to 69.5 ps
and five of a ``u_drain/u_line`` leaf: left to choose, the builder took 30
as its cluster size (CTS-0204).

The skew comes from whole subtrees. The builder balances each gated tree
and the plain register tree on its own, and the clock gates hang on a tree
of their own. At SS on sign-off's extraction bank 7's and bank 3's data
registers arrive 53.2 and 50.5 ps before the registers' mean, and the
ingress copy 29.4 ps and two plain leaves 40 to 45 ps after it, which gives
the 103.7 ps of the own check. Bank 7's data registers are port registers,
hence the port skew.

``cts.tcl`` now holds leaves to 20 registers and gives every register
left on a branch net a leaf buffer of its own. We also tried balancing the
subtrees, with a delay stage ahead of each early subtree's gate (or ahead
of the plain tree's highest buffer that feeds no gate) a round, until
every subtree came within 10 ps of the latest one. At the tree stage that
passed easily, but on global-route parasitics the record table's gated
trees came out 55 to 58 ps after the mean. Run instead in the SRAM taps
stage on global-route parasitics, before the feeds are tapped again, it
took 51 stages, the flops' mean moved 45 ps later, the SRAMs then led by
only 58 to 82 ps against 100, and the skew read 139.6 ps. Neither form is
in the flow.

.. list-table:: Clock figures on the main run's placement (SS unless stated)
   :header-rows: 1

   * - Figure
     - Main run
     - Leaves of 20, leaf buffers (the change)
     - With the balance at the tree stage
   * - Own check at the tree stage, SS / FF
     - 77.7 / 52.3 ps
     - 55.4 / 37.3 ps
     - 47.6 / 37.0 ps
   * - Worst port register at the tree stage
     - +38.6 ps
     - +31.5 ps
     - +30.0 ps
   * - Clock slew at the tree stage, TT / SS (pins over 60)
     - 78.8 (1) / 88.3 ps (127)
     - 39.8 (0) / 51.6 ps (0)
     - 39.8 (0) / 51.6 ps (0)
   * - Registers on branch nets
     - 2
     - 0
     - 0
   * - Hold buffers, setup after the tree stage's repair
     - 1,888, +55.5 ps
     - 1,692, +50.2 ps
     - 1,252, +55.4 ps
   * - Skew at global route, SS / TT
     - 84.2 / 70.1 ps
     - 90.9 / 80.1 ps
     - 105.3 / 96.9 ps
   * - Worst port register at global route
     - -49.0 ps (2 over)
     - +44.9 ps (0 over)
     - +66.9 ps (9 over)
   * - Clock slew at global route, TT (pins over 60)
     - 83.3 ps (26)
     - 139.9 ps (1)
     - 53.4 ps (0)
   * - Global route wirelength, extra rounds
     - 684,716 um, 14
     - 707,639 um, 25
     - 700,917 um, 19

The change takes the slew off the branch nets and the 30-register leaves
and brings the port registers within 47.2 ps at global route, but it does
not close the skew: at global route bank 7's and bank 3's data registers
still arrive 34 ps before the mean and the record table's IV registers 37
ps after it. One register of the write buffer
(``u_buffer.u_register.q[127]``) now sits far from the rest of its leaf
and reads 139.9 ps of slew there, which we did not trace.

The flow run from the macro stage (new placement, tree stage with the
balance) read 81.5 ps at SS at the tree stage: its plain tree's leaves at
the top of channels 0 and 1 came out 56 to 58 ps after the mean. Its tree
stage was not run without the changes, so that run does not separate the
placement from the tree.

Setup of slot_pass
------------------

The path on sign-off's extraction at SS, from ``report_checks``::

    Fanout    Cap   Slew  Delay   Time   Description
         4    8.8   94.0  113.0  468.1 v u_ctrl/ghash_blk_slot$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
        28   49.4   68.1   44.6  513.0 v place7770/Y (BUFx6f_ASAP7_75t_L)
                   305.3  100.0  613.0 v u_ctrl/place7769/A (BUFx5_ASAP7_75t_SL)
        24   21.6   59.9   82.2  695.1 v u_ctrl/place7769/Y (BUFx5_ASAP7_75t_SL)
        61   51.3   88.6   47.5  753.9 v u_ctrl/place7768/Y (BUFx6f_ASAP7_75t_L)
                   196.3   62.4  816.3 v u_ctrl/_6827_/A (AND2x2_ASAP7_75t_L)
                                1267.6   data arrival time
                                 -22.1   slack (VIOLATED)

``ghash_blk_slot`` sits at (159.0, 21.6) um and drives about 110 loads
through a chain of placement buffers that reaches the control logic at x 93
um, with 162 ps of wire in two stages and nine gates after it. At global
route the same path met by +27.2 ps, routing took it to -53.4 ps, and the
ECO's first round to +10.3 ps on its estimate and -22.1 ps routed.

The ECO's second round would not reach it. Its repair reads the routed
extraction, but no parasitics estimate is set up, so every net that repair
changes is timed with wire-load models::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

We ran that round's repair on the first round's result without its route.
Electrical repair put a BUFx16f (``wire11358``) on the 305 ps net, after
which slot_pass[0] read +44.5 ps and setup repair found nothing
(``RSZ-0098 No setup violations found``, WNS +13.8 ps). In the first round
every buffering move on ``ghash_blk_slot``'s net failed
(``RSZ-0075 makeBufferedNet failed``, 13 times), so only sizing and a
clone were left. The path needs a change at placement: a buffer tree for
that select with its control loads near the register, or the register
placed by the control logic with the GHASH loads behind a buffer, checked
at global route with more than the 10 ps of setup margin, since routing
took 80 ps from this path at the first route and 32 ps in the ECO. We did
not try either.

Not checked
-----------

No detailed route, fill, ECO, extraction or sign-off ran on any change, so
the router violations, LVS shorts and the sign-off clock figures after the
changes are not known. The corner cut was not tried at other sizes, and
the flow run from the macro stage is a single placement. The project's own
floorplan check passed on the power grid with the cut rows (every rail
joined to the straps within 20 um), but sign-off's grid, IR and placement
checks have not seen them. The ECO's use of wire-load models is fixed
since (4b9f95d: the placement estimate goes in ahead of the extraction).
The row cut and the tree changes went into the flow (f11b745), and the
lane's next run with them (``route_lane_tree_leaves``) stopped in the
repair after global route: electrical repair inserted 242 buffers in 117
nets and left one, ``wire9725`` (BUFx12f), at (199.7, 131.8) um over the
SRAM row at the lane's north edge, which detailed placement could not
legalise (DPL-0036). They were taken out again until such buffers are
moved off the SRAMs ahead of legalisation, as the top does for its lanes.

Second attempt: cells onto rows
-------------------------------

The stop was not caused by the SRAMs. Loading the global-route stage's
database and running its electrical repair alone showed where the two
buffers that the next attempt could not legalise stood::

    u_staging/wire9824  BUFx16f  (54.810, 131.760) um, rows at that y: 0
    wire9743            BUFx12f  (200.448, 131.760) um, rows at that y: 0
    core                (1.080, 1.080) to (258.120, 131.760) um

Both sit on the core's north edge, outside every row, above the gaps
between SRAM pairs through which the long nets from the north edge run;
the nearest rows lie beyond the legaliser's reach of 500 sites and 100
rows. wire9725 of the first attempt stood at the same height. Ahead of
every legalisation the lane now moves each placed cell that is off the
rows or over an SRAM to the nearest row spot clear of the SRAMs and their
halos (f5971b1, ``FLW-0246``); on the same database the two buffers went
to the channels' rows 27 um away and legalisation passed.

The lane's run with the row cut, the tree changes and this step, in a
worktree (``route_lane_row_cut``): the global-route stage legalised, with
setup +10.3 ps and hold +14.3 ps at SS and +7.9 ps at FF there, and the
detailed route left 309 violations after its iteration 4, where the last
run without these changes left 666. By layer and kind::

    Viol/Layer      M1  M2  V2  M3  V3  M4  V4  M5  V5  M6
    CutSpcTbl        0   0   0   0  10   0   3   0   1   0
    EOL              0   8   0   5   0   9   0   0   0   0
    Metal Spacing    2   9   0  28   0  13   0   1   0  30
    Recheck          0   7   0   9   0   7   0   1   0   0
    Short            0  21   2  21   0  26   0   3   0   1
    eolKeepOut       0  33   0  22   0  37   0   0   0   0

The flow's final timing, however, reads setup -77.5 ps with a TNS of
-12,340 ps (-53.4 and -443 ps on the last run). Sign-off's parts on the
database before the ECO (``signoff_lane_rowcut_pnr``): setup -77.5 ps at
SS on 440 endpoints (``buffer_valid`` into ``u_ctrl/block_index[7]``,
through an INVx1 on 19 fF at 217 ps of slew), hold -4.3 ps at FF at the
SRAMs' write data, 30 LVS shorts (one of them VDD to VSS), and 379 pins
over the slew limit at SS, worst ``u_staging/u_buffer.u_gate.u_icg/SE``
at 0.512 ns; sign-off's checker counts 239 violations and traces 65
shorts, at x 91 to 123 um and y 7 to 65 um, so now below pair 1 and 2's
mouths as well; clock slew reads 190.9 ps at TT at 31 pins
(``u_staging/u_buffer.u_register.q[9]``) and port register skew 87.1 ps
at SS. Those are figures before the ECO, which the last run's whole
sign-off run followed; they are not yet compared with that run's own
figures before its ECO, which were not kept. The clock slew traces to one
net of the staging buffer's gated tree, ``clknet_3_3_0_u_staging/u_buffer.gated_clk``:
a BUFx12 at (104.7, 19.2) um drives ten of the buffer's data registers
spread over x 96.8 to 162.1 um and y 1.6 to 43.2 um, with no leaf buffer
between (read from the database before the ECO). The builder's 30 um
cluster diameter did not hold on this gated net with leaves of 20, and
the leaf-buffer step found only one register on a branch net
(``FLW-0116``), since here the net drives registers only. Not yet
mended. The ECO's first round
started from those 309 router violations and setup -77.5 ps and ended
with 18 router violations, but with setup at -115.1 ps (TNS -13,026 ps)
on the flow's extraction, hold +18.6 ps at SS and +7.4 ps at FF::

    [INFO FLW-0166] Router violations: 309 at the start (build/tlsrx_lane/pnr/reports/route_drc.rpt), 18 after the ECO.
    [INFO FLW-0101] Final slow: setup WNS -115.1 ps, TNS -13025.6 ps, hold WNS 18.6 ps, TNS 0.0 ps

So the row cut clears the mouth's routing, while the lane's timing after
detailed route is 24 ps worse than on the last run (-77.5 against -53.4
ps before the ECO), and the ECO made it worse. Its setup repair has sized
and swapped only since e2cfcec, because buffering had stopped the last
run's second round (RSZ-0074); that last run's first round, with
buffering, had gone from -53.4 to +6.9 ps. The worst path after this
round (``buffer_valid`` into ``u_ctrl/block_index[7]``) still runs
through an INVx1 on 19.4 fF (217 ps of slew), an AO21x1 on 20.3 fF
(198 ps) and a NAND2x2 on 21.1 fF (165 ps of delay): long nets that
want buffers, not sizes. Its second round took the
router from 18 to 15 violations and setup from -115.1 to -94.3 ps (TNS
-12,769 ps), and the views were written from it (mean register arrival
306.9 ps at SS; the abstract equals the one the top carries). make
views-lane had stopped at the abstract view, which copies the placement
stages' abstract that nothing in that target built; mk/route.mk now
orders it ahead. No whole sign-off run has judged this lane.

Sign-off parts on the second round, and a third round
------------------------------------------------------

Sign-off's parts on the second ECO round (``signoff_lane_rowcut_r2``,
``signoff run --only routing,lvs,slack,clocks,electrical -D
layout=eco_rowcut_round2``): routing and LVS pass, so both pending rows
now fail only as empty. Setup reads -94.3 ps at SS (463 endpoints, the
same ``buffer_valid`` path), 32 pins slew over 320 ps at SS (worst
``u_table/_5102_/A`` at 0.951 ns, on a BUFx16f net of 64 fF whose two
loads lie 32 and 95 um from it), clock slew 192.1 ps at TT at 31 pins and
port register skew 86.7 ps at SS (one register of ``g_bank[5]``'s data,
395.7 ps against a mean of 309.0).

The clock slew sits on four leaf nets, all in the crowded band at x 95 to
165 um, y 0 to 50 um. Read from the database with sign-off's TT
extraction: ``clknet_3_3_0_u_staging/u_buffer.gated_clk`` (10 registers,
192.1 ps; 48 of its 139 global-route guides on M2 and 40 on M3, 44 fF of
wire), ``clknet_3_4__leaf_u_table/g_slot[1].u_info.gated_clk`` (14
registers, 115 to 138 ps; guides M2 56, M3 26, M4 2) and
``g_slot[0].u_info``'s leaf (up to 71.6 ps). The global router holds only
the tree's inner nets to the clock layers; a leaf net, which drives
registers alone, is routed among the signal nets, and here it took M2 and
M3. The late port register hangs below a branch net routed on M4 and M5
with 33 fF of wire and 155 ps of slew at SS at its far buffer.

A third round (scripts of d8c8031) started from the
second round's database with buffering allowed in setup repair and the
slow leaves split (flow/scripts/clock_leaves.tcl: five leaves, 23
buffers). Its first try ended with the 15 router violations it started
from, all M6 spacing between the root clock nets' double-spacing rule and
the lane's obstructions, which sign-off's checker does not count, and the
gate refused it (FLW-0167); the gate now takes a route whose violations
are all of kinds that its start had. The second try's sign-off parts
(``signoff_lane_rowcut_r3``): routing and LVS pass again, clock slew
passes, but setup reads -81.9 ps, hold -26.4 ps at FF (13 endpoints into
``u_staging/u_buffer``), port register skew 110.3 ps at SS (``u_buffer``'s
``q[25]`` at 420.1 ps), and 29 slew pins, the worst net unchanged.

Two causes were read from these. The split leaves kept their own driver,
so their registers took one more stage behind the same M2 and M3 wire:
the leaf's driver is now taken out and the cluster buffers hang on its
input net, which then drives buffers only and goes on the clock layers
(on the placement estimate ``q[25]`` then reads 317.0 ps and ``q[9]``
314.4 ps at SS). And the ECO's repair did not see the extraction: the
placement estimate that goes in ahead of it is taken again for every net
that a repair touches, so setup repair read +10.6 ps where the round's
extraction reads -81.9 ps, and electrical repair found 8 slew violations
where sign-off finds 29, among them the 0.951 ns net.

The third round again, sizing only
-----------------------------------

With the scripts of 7e4b12b the third round started again from the
second round's database (``eco_lane_round3``): setup repair resized 165
cells and nothing else, the five slow leaves were split with their
drivers taken out (23 leaf buffers), hold repair inserted 22 buffers, and
the router went from the start's 15 violations to 4,469 after its first
iteration and back to the same 15 after its eighth. On the flow's
extraction: setup +1.2 ps (-94.3 ps at the start), hold +16.8 ps at SS
and -13.7 ps at FF at one endpoint.

Sign-off's parts on it (``signoff_lane_rowcut_r3b``, ``signoff run --only
routing,lvs,slack,clocks,electrical -D layout=eco_round3``): routing and
LVS pass, setup passes at every corner and mode (+1.2 ps at SS), clock
slew passes. Open: hold -13.7 ps at FF and -2.9 ps at TT at one endpoint,
``u_staging/u_buffer.u_register.q[29]`` from ``u_ingress``'s ``q[157]``
through two cells, on the unsplit sibling leaf ``clkbuf_3_2_0`` whose
input net now also feeds the seven new leaf buffers (42.9 fF), so it
arrives later; port register skew 87.0 ps at SS at ``g_bank[5]``'s
``q[53]``, as before; and 17 pins over the slew limit at SS (8 at TT),
worst ``u_table/_5102_/A`` at 0.953 ns on the same 64 fF net, which the
electrical repair on the placement estimate does not see. No whole run
and no views yet.

Fourth round: slow nets on the extraction, and slow branches
-------------------------------------------------------------

The third round's misses come from the route, not from the placement:
``net11021`` (a BUFx16f at (135, 26) um to loads at (103, 25) and (91, 77)
um) runs from y = 0.3 to y = 132 um, 64 fF of wire, and the branch net
above ``g_bank[5]``'s late port register, driven from (99, 89) um to a
buffer at (117, 46) um, goes down to y = 14 um first (33 fF). Two steps
went into the ECO (4c47af9): flow/scripts/slew_nets.tcl reads the slow
pins on the routed extraction before any repair and puts a buffer beside
a weak driver or at a net's far slow loads, and clock_leaves.tcl moves a
tree buffer whose input slews over 120 ps one stage up when its registers
arrive over 40 ps after the registers' mean.

Three tries from the third round's database (``eco_lane_round3``):

- Both steps (``eco_lane_round4_lift``): 111 slow pins at 305 ps on 39
  nets, 27 buffers beside weak drivers and 15 at far loads; two branch
  buffers moved (``g_bank[5]``'s ``clkbuf_4_12`` and one of ``u_buffer``'s
  leaf buffers). The router ended at 25 violations, 10 of them M6 spacing
  of the two moved nets' root clock rule against SRAM and lane
  obstructions, kinds that the start did not have, and the gate refused
  the round (FLW-0167). Resizing weak drivers with the timer's
  ``replace_cell`` had been tried first and dropped: the repair after it
  stopped on an inconsistent placement estimate (EST-0104), and with it
  the incremental global route stopped on negative edge usage (GRT-0229).
  A first version that moved branches by input slew alone moved ten,
  among them main-tree leaves and the SRAM clock buffers, and hold repair
  then wanted 516 buffers.
- Slow nets only (``eco_lane_round4``, branch moves now behind
  ECO_CLOCK_BRANCHES): router 15 -> 3,648 -> 385 -> ... -> 15, the start's
  kinds, so the gate took it; hold repair's 12 buffers mended the FF hold
  miss. But the flow's extraction reads setup -133.7 ps at SS (TNS
  -15,408 ps), and sign-off's parts (``signoff_lane_r4``, ``--only
  electrical,slack``) agree: setup -133.7 ps at 298 endpoints, hold +5.9
  ps at FF, and 53 slow pins at SS (17 before), worst at the new buffers'
  own inputs (``u_table/slew_eco_1``, 0.922 ns). The buffered trunks were
  routed round again: ``aes_req_tag[11]``'s trunk from its INVx8 to the
  far buffer now takes 323 ps, on a path that the repair had timed on the
  placement estimate at +10.6 ps.

So a buffer does not mend a detour: the slow slew moves to the buffer's
input. The step stays in flow/scripts/slew_nets.tcl behind ECO_SLEW_NETS
and is off in the make rules; the third round stays the lane's best
layout. The cause, the router's detours in the crowded band below the
middle pairs, is still open: the next attempt is to read the congestion
along those detours and give the trunks a way (a layer range for the
net, or a reroute with the band's demand lowered), not more buffers.
The reader of the timer's slew report is tested on a bad report
(``tclsh tests/flow/slow_pins_test.tcl``: it stops with FLW-0172).

Fifth round: sizing and hold only
---------------------------------

From the third round's database again, with the scripts of aa60905 and
neither slow-net buffers nor branch moves (``eco_lane_round5``): setup
repair resized one cell, hold repair inserted 12 buffers, 13 cells
changed and 28 nets were rerouted; the router went 15 -> 289 -> 145 ->
112 -> ... -> 15, the start's kinds. The flow's extraction reads setup
+9.8 ps and hold +19.2 ps at SS and +8.0 ps at FF.

Sign-off's parts on it (``signoff_lane_r5``, ``signoff run --only
routing,lvs,slack,clocks,electrical -D layout=eco_round5 -j 6``): slack
passes at every corner and mode (setup +9.8 ps, hold +8.3 ps); routing
and LVS pass (the two pending rows now fail as empty and go with the
row-cut lane's whole run); clock slew passes. Open: port register skew
86.4 ps at SS at one of 1,197 port registers (``g_bank[5]``'s ``q[53]``)
and 17 slew pins at SS (worst ``u_table/_5102_/A`` 0.953 ns), both at
nets that the router took round. This is the lane's best layout; its
views were written one corner a session (``views_round5``). The make
rule now runs this fourth round after the third.

Sixth round: slow branch buffers at their registers
---------------------------------------------------

From the fifth round's database with ECO_CLOCK_BRANCHES=place (the
scripts of this landing; ``eco_lane_round6``): the step that had moved
slow branch buffers one stage up in the fourth round's first try now
moves each such buffer (input slew over 120 ps at SS and registers more
than 40 ps after the mean) to the centre of the pins that it drives, and
takes the root clock rule off its two nets. The tool's lines::

  [INFO FLW-0182] Clock branch: clock_leaf_eco_1711221 (input slew 120.5 ps) moved from 162162 25650 to the centre of its 1 loads (161827 25385).
  [INFO FLW-0182] Clock branch: clkbuf_4_12__f_u_staging\/g_bank\[5\].u_data.gated_clk (input slew 154.8 ps) moved from 117018 45630 to the centre of its 7 loads (96525 64761).
  [INFO FLW-0161] 3 cells new, resized or moved, 6 nets rerouted.
  [INFO FLW-0166] Router violations: 15 at the start (build/tlsrx_lane/eco_round5/reports/route_drc_eco.rpt), 15 after the ECO, 0 of them of a kind beyond the start's.

The router went 15 -> 259 -> 114 -> 109 -> 21 -> 16 -> ... -> 15, the
start's kinds. The final stage read setup +10.3 ps and hold +19.1 ps at
SS, +6.6 ps hold at FF.

Sign-off's parts (``signoff_lane_r6``, ``signoff run --only
routing,lvs,slack,clocks,electrical -D layout=eco_round6 -j 6``): clocks
pass, port register skew 41.9 ps at SS (86.4 before; limit 47.2) and
clock slew 48.8 ps at TT, so the pending row of the clocks item failed
as empty; slack passes at every corner and mode (setup +10.3 ps, hold
+6.8 ps at FF); routing and LVS pass. Electrical is unchanged: 17 slow
pins at SS, worst ``u_table/_5102_/A`` 0.953 ns.

The routes of the slow nets
---------------------------

The slow nets' global-route guides, read from the fifth round's
database, span the same detours as their wires (``net11021``: 157
guides from x 70.7 to 135.7 um and y 0 to 132.9 um, for pins within x
91 to 135 um and y 25 to 77 um), so the detours are the global
router's. Two probes in a session of their own, on that database,
marked six of those nets for the incremental global route (once by
disconnecting and reconnecting a load, once by moving the driver one
site and back, the second time also with the nets set to the clock type
to hold them to M4 to M6): the guides came out the same, guide for
guide. Whether the router rerouted them and found the same path, or
left them as they were, the probes do not show (the incremental global
route prints nothing); either way it gave no shorter route, so the next
round works on the drive on those routes.

Seventh round: stronger drivers on slow nets
--------------------------------------------

From the sixth round with ECO_SLOW_DRIVERS=1 (``eco_lane_round7``): the
step sized 31 drivers of nets slower than 305 ps (INVx1 to INVx4, BUFx2
to BUFx4, BUFx16f to BUFx24, AO21x1 to AO21x2; five register-driven nets
had no stronger cell). 41 cells changed and 90 nets were rerouted; the
router went 15 -> 2,866 -> 348 -> 248 -> 35 -> 24 -> 23 -> 23 -> 15, the
start's kinds. Its router ran on 12 threads: a second copy started by
mistake on 8 threads was killed by the memory limit. The final stage's
extraction reads setup -50.5 ps at SS (TNS -1,188.7 ps) and 18 slow pins,
worst ``u_table/_5102_/A`` at 0.943 ns (0.953 before) and a new group on
``u_ingress``'s nets (up to 386 ps). The round is rejected: the sixth
round stays the lane's best layout, and the step is off in the make rules.
Sign-off was not run on it. The lane's electrical item keeps its three
attempts (buffers at far loads, incremental reroute, stronger drivers);
its cause, the global router's detours between the logic band and the
SRAM channels, goes to the lane's floorplan.
