Top fourth pass: event registers at their columns, the skew trim on global-route parasitics, a longer detailed route
=================================================================================================================

The third pass (``route_top_grid``) left setup at -64.5 ps at SS in the
completion queue, hold at -19.4 ps at FF, port register skew of 67.2 ps
and 3,691 router violations. This pass (``route_top_fourth``,
``make route-top`` with the scripts of 957c18a) carries the fixes below, with the lane views written one
corner a run from the lane's first ECO round (the round whose GDS the
top merges), which now also give the lanes' mean register arrival
(303.2 ps at SS).

Causes and fixes
----------------

Event registers. Sign-off's worst path on the third pass ran from the
completion queue's ``cpl_data[50]`` at x = 870 um to its
``event_verdict[2]`` at x = 136 um: 764 ps of data path through seven
buffers. The westward completion events pass one register in each
column's ingress stage, and those registers have no other loads, so the
placer drew all four to the counters at the west end and left one hop of
750 um::

    u_completion_queue/event_verdict[2]  x 136.5 um
    gen_column[3].u_ingress.event_verdict_out[2]  x 119.7 um
    u_completion_queue (10,857 cells)  mean x 890.4 um

The 20 registers are now held at their columns' middles during global
placement (``FLW-0245``). The tree stage's setup before repair went from
-115.0 ps to -45.8 ps.

Skew after global route. The third pass's tree stage had its registers at
775.0 to 816.5 ps on placement parasitics, 727.2 to 820.8 ps after global
route, and sign-off's failing paths lost 60 to 120 ps to skew between
registers under the east taps. The trunk's east runs detour around
crowded M6 tracks: ``clock_quarter_3_repeater_1_net`` leaves its track
for M7 and back, 17.2 fF, where ``clock_quarter_0_repeater_1_net`` runs
straight on M6 for 44 um, 9.5 fF::

    clock_quarter_0_repeater_1/Y   9.46 fF   33 ps
    clock_quarter_3_repeater_1/Y  17.15 fF   54 ps

The leaf trim of the tree stage now runs again on global-route
parasitics, each round's buffers routed incrementally, followed by the
lanes (delay stages ahead of each lane buffer) and ctrl_clk, each brought
to the registers' new mean, and the SDC is read again so that the port
budgets count from that mean.

Detailed route. The first route stopped after the router's iteration 4,
as the lane's does, whose iterations take 40 minutes. The top's later
iterations are short (28, 25, 19, 13 and 6 minutes on the third pass), so
the top now goes on through iteration 12.

Strips. The lanes' M6 strips are drawn for the top as one 32 nm shape a
lane track (4316c9a), since the design-rule width of b458ccd did not reach
the router.

Figures
-------

Flow figures at the slow corner, placement and tree stage on placement
parasitics, the rest on global-route parasitics:

======================================  =====================  =====================
figure                                  third pass             fourth pass
======================================  =====================  =====================
tree stage: setup before repair         -115.0 ps              -45.8 ps
tree stage: registers                   775.0 to 816.5 ps      781.9 to 815.0 ps
tree stage: after repair setup / hold   +10.1 / +12.2 ps        +11.4 / +9.1 ps
global route: overflow                  0                      0
global route: registers                 727.2 to 820.8 ps      738.3 to 838.4 ps
global route: lane pins                 499.0 to 522.4 ps      449.5 to 467.0 ps
after the trims: registers              (no trim)              815.8 to 858.5 ps
after the trims: lanes' flops, ctrl     (no trim)              833.9-844.3, 834.1 ps
trim, lane and ctrl_clk delay cells     0                      1,081, 12 and 3
electrical repair buffers               66 in 53 nets          3,460 in 3,444 nets
hold buffers                            133                    75
after repair: setup / hold SS / FF      +10.2 / +15.2 / -6.7   +7.7 / +8.7 / +1.7 ps
router iteration 0: violations          63,423 (27:53)         170,842 (1:07:48)
======================================  =====================  =====================

The global-route stage took 74 minutes, 45 of them in the electrical
repair, whose 120 um wire limit (998b1b2) inserted 3,460 buffers where the
third pass's plain repair inserted 66. The trims and the balancing took
about 15 minutes.

Detailed route. The router's first iteration left 170,842 violations, 2.7
times the third pass's, and took 68 minutes beside the lane's detailed
route (both on eight threads). By layer and kind, against the third
pass's first iteration::

    kind / layer          third pass   fourth pass
    Short M2                   5,234        27,481
    Short M4                   3,899        21,750
    eolKeepOut M2              9,225        20,175
    eolKeepOut M4              6,810        25,302
    Metal Spacing M3           2,720         6,028
    Metal Spacing M4           2,314         7,570
    Metal Spacing M6           2,319           623
    Short M6                   2,043         2,459

M6 spacing fell to a quarter, as the strips drawn a track at a time
should give; the rise lies on M2 to M4, where the cells' pins are reached.
The stage was stopped there (``route_top_fourth``), since at that rate it
could not end in the time left; no later iteration, fill, extraction or
sign-off ran on this pass.

Cause. The cell area in the spine's east end rose. In 100 um bins of x,
cells without fill and taps (um2)::

    x (um)          third pass final   fourth pass placed   fourth pass routed globally
    700-800                554                  561                   660
    800-900              1,939                2,173                 2,520
    900-1000             1,907                1,343                 1,527
    1000-1100            1,397                1,370                 1,435

At placement the bin from 800 um already held 12% more than the third
pass's routed layout, and after the global-route stage 30% more. Global routing counts
tracks, not pin access, so it showed no overflow on either pass. Not
separated: how much of the rise comes from the placement of 998b1b2 (port
buffers, wire limit in the resize stage) and how much from the timing-driven
placement's own scatter with the event registers held.

Probes of a density cap (``probe_top_spine_density``, a worktree from
957c18a, placement only): a partial blockage at 50% over the spine east
of x = 775 um emptied the bin from 800 um (944 um2) but filled the bin
west of the blockage (1,943 um2 at 700-800 um); one at 70% over the whole
spine gave bins of 1,347, 1,597, 1,205 and 1,289 um2 from 700 um, at the
cost of placement slack (-39.2 ps against +23.0 ps). The 70% placement
went on through the tree stage (setup before repair -131.5 ps, after it
+13.4 ps, hold +12.1 ps) and global route (no overflow, setup before
repair -143.1 ps), and the router's first iteration ran on that global
route without the repair after it (``ROUTE_LAST_ITERATION=0``)::

    kind / layer          third pass   fourth pass   70% probe
    Short M2                   5,234        27,481       4,756
    Short M4                   3,899        21,750       4,298
    eolKeepOut M2              9,225        20,175       9,855
    eolKeepOut M4              6,810        25,302       6,946
    Metal Spacing M6           2,319           623         941
    all                       63,423       170,842      57,543
    time                       27:53       1:07:48       28:03

The probe has none of the global-route stage's buffers (3,460 repair and
1,081 trim cells on the fourth pass), so it is not the fourth pass with a
cap; it shows that the placement alone no longer overloads M2 to M4. The
cap is in the flow since (1a29b31).

Open
----

The fourth pass gave no routed layout, so the third pass's figures stand
in ``signoff/pending``. Next: the top from its placement with the cap,
through the repair after global route (whose setup starts 60 ps lower
than the fourth pass's) and a whole detailed route; and the electrical
repair's 120 um limit at global route, 45 minutes and 3,460 buffers on
the fourth pass, checked against the router's load it adds.

Fifth pass through global route
--------------------------------

``make route-top`` with the scripts of 1a29b31 (the spine held to 70%
during global placement), the same lane views (``route_top_fifth``). Its
placement, tree stage and global route repeat the probe's figures
exactly. The global-route stage, on global-route parasitics at SS:

=====================================  =====================  =====================
figure                                 fourth pass            fifth pass
=====================================  =====================  =====================
registers before the trim              738.3 to 838.4 ps      778.5 to 904.7 ps
registers after the trim               815.8 to 858.5 ps      848.9 to 908.8 ps
trim, lane and ctrl_clk delay cells    1,081, 12 and 3        1,488, 8 and 3
setup before repair                    -104.3 ps (trimmed)    -126.1 ps (trimmed)
electrical repair buffers              3,460 in 3,444 nets    1,583 in 1,554 nets
hold buffers                           75                     94
after repair: setup                    +7.7 ps                -0.3 ps (TNS -0.3 ps)
after repair: hold SS / FF             +8.7 / +1.7 ps         +9.6 / -3.6 ps
overflow                               0                      0
=====================================  =====================  =====================

The spread placement leaves the registers' latest arrival 41 ps over the
trim's target, which the trim cannot mend, since it only delays early
leaves. Its detailed route had reached 60% of the router's first
iteration when this was written, with 87,582 violations, against 36,283
at that point on the third pass, 116,533 on the fourth and fewer than
40,751 (the count at 70%) on the probe of the same placement without the
global-route stage. So the stage's 3,100 inserted cells (1,488 trim
delay cells, 1,583 repair buffers, hold buffers), placed into an area
that global routing had already filled, bring back much of the load that
the cap took away. The trim after global route and the repair's wire
limit there are the next things to weigh against the router.

Sixth pass: shared trim stages
------------------------------

``make route-top`` from the tree stage with the scripts of 3019b91
(``route_top_sixth``). The skew trim now puts each round's stage ahead of
the highest tree node whose leaves are all early, so that the node's
subtree shares it, where the fifth pass gave every early leaf driver a
stage of its own. The arrivals that a round gives are the same; the cell
counts are not:

=====================================  =====================  =====================
figure                                 fifth pass             sixth pass
=====================================  =====================  =====================
tree stage: trim delay buffers         1,135                  253
tree stage: setup before repair        -131.5 ps              -128.3 ps
tree stage: setup / hold after repair  +13.4 / +12.1 ps       -6.6 / +10.4 ps
global route: registers                778.5 to 904.7 ps      780.7 to 965.7 ps
global route: setup before repair      -143.1 ps              -112.0 ps
trim after global route                1,488                  356
lane and ctrl_clk delay stages         8 and 3                14 and 5
registers after that trim              848.9 to 908.8 ps      887.5 to 966.1 ps
electrical repair buffers (120 um)     1,583 in 1,554 nets    1,614 in 1,582 nets
hold buffers                           94                     343
after repair: setup                    -0.3 ps                +10.4 ps
after repair: hold SS / FF             +9.6 / -3.6 ps         +9.3 / -14.3 ps
router, first iteration                87,582 at 60%          81,654 at 60%; 123,037 at its end (47 min)
=====================================  =====================  =====================

So the trim's 2,000 fewer cells changed the router's load little. Its
first iteration's violations, by kind (``12_droute_sixth_stopped.log``):
shorts 16,199 on M2 and 12,387 on M4, end-of-line keep-outs 17,280 on M2
and 17,219 on M4, metal spacing 5,029 on M3 and 5,594 on M4. The pass was
stopped there. The cells that the global-route stage still adds are the
electrical repair's 1,614 buffers, whose 120 um wire limit counts the
routed length to the farthest pin on global-route parasitics (1,560 long
wires found, 47 slew violations), and the probe of the fifth pass's
placement without that stage left 57,543 after its first iteration. The
stage's electrical repair now works to slew and capacitance margins of 30
and 20% instead, the wire length limit staying at the tree stage on
placement parasitics (sixth pass, second try). On the same global route a
probe of that repair inserted 465 buffers in 296 nets.

The registers' latest arrival after global route, 965.7 ps, lies 48 ps
over the trim's target of 912.9 ps, so the trim moved the registers' mean
from 825.4 to 918.8 ps and the lanes and ctrl_clk after it; which leaves
arrive that late is not yet traced.

Sixth pass, second try: repair to margins after global route
-------------------------------------------------------------

``make route-top`` from the global-route stage with the scripts of
d8c8031 (``route_top_sixth_b``); the tree stage and global route are the
sixth pass's. The stage's electrical repair, now to slew and capacitance
margins of 30 and 20% without the wire limit, inserted 465 buffers in 296
nets (1,614 with the limit). After the stage setup reads +10.4 ps, but
hold -45.9 ps at SS and -48.1 ps at FF: hold repair found 400 endpoints,
inserted 413 buffers and stayed at -48.5 ps from its 280th iteration on,
on the scan input of a completion queue record register
(``u_completion_queue/gen_entry[5].u_record.u_register.q[7]``, RSZ-0064).
With the wire limit, the scan links' buffers had given those paths their
delay. No overflow.

The router's first iteration left 71,157 violations in 34 minutes
(123,037 with the wire limit, 63,423 on the third pass, 57,543 on the
probe without the stage), the second 24,378 and the third 20,029.

Its router ended at iteration 12 with 207 violations (3,691 on the third
pass), the whole detailed route taking 13,291 s on eight threads; fill
and the final stage (1,499 s) followed. The flow's own extraction of the
final database reads setup -123.1 ps at SS (TNS -3,048.5 ps) and hold
-47.4 ps at SS and -49.6 ps at FF. Sign-off has not yet judged this
layout; its timing wants the top's ECO, and the electrical repair's
margins are not yet checked against sign-off's slew pins.

Sign-off's parts and DRC on the sixth pass
------------------------------------------

``signoff run signoff/tlsrx_top.toml --only routing,lvs,slack,clocks,electrical
-j 5 --out build/signoff/top_sixth`` and, beside it, ``--only drc -j 6
--out build/signoff/top_sixth_drc`` on the final database of
``route_top_sixth_b``, with the lane views it was built on
(``signoff_top_sixth``, ``signoff_top_sixth_drc``). Against the third
pass (``signoff_top_third``):

- Routing: sign-off's checker counts 205 violations in 18 rules (4,253)
  and 58 shorts (420), no open net. Nearly all lie in the spine's east end
  at x 750 to 770 um, y 157 to 165 um, where the completion queue's
  record clock nets meet the third drain column (end-of-line keep-outs
  on M2 to M5, M2 and M4 shorts), and a few at the east edge near x 1,066
  um, y 142 um (M2 shorts with the lane result lines, M1 spacing at a
  scan stage flop).
- LVS: 37 shorts traced (143), at the same places.
- Port register skew passes for the first time: 44.2 ps at SS against
  47.2 (``u_counters/count[1][11]`` earliest), 36.0 at TT, 31.7 at FF;
  ctrl_clk 12.7 ps. Clock slew fails: 96.1 ps at TT at 235 of 13,811
  pins (88.8 at 45), the completion queue's record registers behind their
  clock gates.
- Setup -123.1 ps at SS (68 of 28,985 endpoints; ``head[5]`` into
  ``cpl_data[16]``, whose path holds an OR4x1 on 25.6 fF slewing 285 ps
  and a hold buffer ahead of the register), output setup -69.1 ps (5
  endpoints, ``cpl_data[26]``); hold -47.4 ps at SS and -49.6 ps at FF
  (94 endpoints at FF, the record registers' scan inputs, where hold
  repair after global route had stopped, RSZ-0064), the same in shift
  mode.
- Slew: 110 pins over 320 ps at SS (303), worst the record result gates'
  enables (``gen_entry[34].u_result.u_gate.u_icg/SE``, 0.443 ns).
- DRC (713 of the die's 3,564 windows, 8,547 s on six jobs): markers in
  11 judged rules, most of them at the same east-end spot (M4.AUX.3 20,
  M4.S.1 20, M4.S.2 24, M5.S.2 2, M6.S.1 2, V4.S.1-2-3 2), one spot at
  (643.9, 229.8) um (M6.S.2, V5), and the grid's M7 to M8 via arrays:
  V7.S.1-2-3 124 and V7.W.1 32 at x 58.7, 782.3 and 868.7 um, y 138 um,
  with M7.AUX.3 6 there; the deck's own hint is a wider cut pitch in the
  grid's connection. 553,074 markers in 17 rules that stock blocks break
  too are not judged.

The top's ECO (flow/scripts/eco.tcl with the scripts of 4c47af9) started
from this database.

The top's ECO on the sixth pass
-------------------------------

flow/scripts/eco.tcl with the scripts of 4c47af9 (slow-net buffers then
still on) from the sixth pass's final database and the flow's
extraction of it (``eco_top_sixth``): at its start setup -123.1 ps at SS
(TNS -3,048.5 ps) and hold -47.4 ps at SS and -49.6 ps at FF. The
slow-net step put 16 buffers beside weak drivers and 23 at far loads
(152 slow pins at 305 ps on 29 nets; ``scan_in[0]`` and ``scan_in[9]``,
driven from ports, left). Setup repair resized 183 cells, 149 of them Vt
swaps, and read +10.2 ps on its estimate; hold repair found 559
endpoints and inserted 42 buffers, leaving none. 642 cells were new,
resized or moved and their 1,295 nets lost their wires. The router
stopped twice on pins without access (DRT-1231, a completion queue
result register's D and a write manager flop's SE), freed those nets
and went on; from the start's 207 violations its first iteration left
31,409, then 20,000, 19,523, 18,540 and 18,330 after the fourth, nearly
all in the spine's east end (x 700 to 900 um, y 100 to 200 um: shorts
8,222, end-of-line keep-outs 5,957, on M2 to M4). It was stopped there,
since the gate could not take it within its eight iterations.

The Vt swaps keep their outline and pins, so the ECO now keeps their
place and wires (aa60905), and the slow-net step is off. A second try with both started at this landing.

The second try (``eco_top_sixth_b``, scripts of aa60905: Vt swaps keep
their place and wires, slow-net buffers off): repair_design 9 buffers,
setup repair 178 resized (145 Vt swaps, 33 up) to +10.2 ps on its
estimate, 43 hold buffers with no endpoint left; but 465 cells still
changed master or place (85 new or resized, the rest moved by the
legalizer, not yet traced) and 928 nets lost their wires. After two
restarts on pins without access (DRT-1231) the router left 27,585
violations after its first iteration, 18,555 and 18,140 after the next
two, again in the spine's east end (M2 to M4 shorts and end-of-line
keep-outs), and was stopped. The ECO's router gets eight iterations,
where the pass's own detailed route needed twelve and 3.7 hours to come
down from 71,157 in that area; the next attempt is to change fewer nets
there (trace the 380 moved cells first) rather than to route longer.

The top's ECO on the sixth pass, third try
------------------------------------------

flow/scripts/eco.tcl with the scripts of this landing (``eco_top_third``,
by hand): the lane's timing views of its fifth ECO round
(LANE_VIEWS=build/tlsrx_lane/views_round5; the abstract is the same
file), a cell locked only when its master or Vt twin and its place are
both unchanged, and a count of what legalization may move. Start: setup
-123.1 ps at SS (TNS -2,982.1 ps), hold -47.4 ps at SS and -49.6 ps at
FF. repair_design 9 buffers; setup repair resized 167 (135 Vt swaps, 32
up) for 133 endpoints; hold repair 33 buffers for 202 endpoints. The
tool's lines::

  [INFO FLW-0184] Cells that legalization may move: 236 new, 27 resized, 0 other.
  [INFO FLW-0161] 263 cells new, resized or moved, 524 nets rerouted.

So no unchanged cell is moved now, but 236 cells are new where the
repair reports 42 buffers; the other 194 names were not in the start
database, and which step made them is not yet traced. The router
stopped twice on pins without access (DRT-1231: a completion queue
result register's D, a write manager flop's SE), freed those nets, and
then went from the start's 207 violations to 25,011 after its first
iteration, 16,855 and 16,488 after the next two, again in the spine's
east end (x 700 to 875 um, y 138 to 184 um; shorts 7,159, end-of-line
keep-outs 5,556). It was stopped there. This is the third ECO try on
the sixth pass with the same result: any rerouting in the spine's east
end takes the router back to the state of its first iterations there.
The spine's cells in that stretch fill only 29 to 41% of its area
(against 9 to 12% from x 250 to 700 um); what crowds it is wiring: the
completion queue (9,294 cells between x 700 and 900 um), the third and
fourth drain columns and the buses that meet there. The cause is in the
floorplan, not the ECO.

The grid's V7 via arrays
------------------------

The 124 V7.S.1-2-3, 32 V7.W.1 and 6 M7.AUX.3 markers of the sixth pass
lie where a spine M5 strap ends at the lanes' halo under the same M8
strap as a lane drop's M7 strap: pdngen puts the M5 strap's stack to M8
(two V7 cuts in the last 140 nm) on or beside the M7 strap's 21 by 7 V7
array (at x 782.3 um the stack's cuts lie inside the array; at 58.7 and
868.7 um its M7 pad stands out of the strap's edge). flow/scripts/
top_pdn.tcl now removes such stacks after pdngen (32 on the top). The
project's check ``make check-pdn-vias`` (scripts/checks/pdn_via_spacing
.tcl) finds V7 cuts of different vias closer than 45 nm: on the sixth
pass's grid stage it fails with 168 pairs, on the grid stage of the new
script it passes (8,525 vias, 698,060 cuts). Sign-off's DRC will see it
on the next top route; the sixth pass keeps its markers.
