Top second pass: grid, trunk and DRC
====================================

This record covers the top's DRC on the congested first pass, the two
faults in the top's power grid that sign-off showed there, and the clock
trunk's delay on global-route parasitics, with the fixes each led to.

DRC on the congested first pass
-------------------------------

``signoff run signoff/tlsrx_top.toml --only drc -D layout=congested
-D lane_views=build/tlsrx_lane/views_first -j 8`` (its own ``--out``)
drew the same 692 of the die's 3,456 windows as before and ran all of
them in 5,371 s, the windows themselves from 08:12 to 09:41 after about
20 minutes of splitting::

    OPEN  drc          3 of 23 items passed, 5371 s
            fail rule/M4.AUX.3: 3498 of 'M4 may not bend' ...
            fail rule/V6.S.1-2-3: 157653 of 'Min. spacing between V6 : 45nm' at (19.68, 146.92) ...
            fail rule/M6.W.2: 2485 of 'Max. vertical width of M6 : 640nm' at (11.00, 147.11) ...
            note: the deck ran on 692 of the die's 3456 windows; --seed draws others
            note: 704363 markers lie in 19 rules that stock blocks break too, and are not judged

170,476 markers fall in 20 rules. Two of them come from the power grid,
not from routing:

- V6.S.1-2-3 (157,653) and M6.W.2 (2,485): the spine's M5 straps join
  the M8 mesh through a stacked via, and pdngen's default array for it
  put 24 x 2 V6 cuts 66 nm apart (34 nm of spacing against 45) under M6
  pads 120 x 1,550 nm (limit 640 nm of vertical width). Read from the
  database: ``via6_7_120_1600_24_2_66_66``, 1,749 per supply.
- The rest (M4.AUX.3 3,498, M4.S.1 2,470, M4.S.2 2,230, M5.S.2 514,
  V4.S.1-2-3 502, M6.AUX.3 436 and 12 smaller rules) lie where the router
  stopped with 52,043 violations on that pass.

Fix (3a665d2): ``add_pdn_connect -grid core -layers {M5 M8} -cut_pitch
0.078 -max_rows 7``. The new floorplan's stack is
``via6_7_120_1600_7_1_78_78``: 7 x 1 cuts at 78 nm, M6 pads 54 x 500 nm.
Whether the deck agrees is for the next layout's DRC.

The VSS drop at the west edge
-----------------------------

Sign-off's IR check on the congested pass read 21.35% (149 mV) on VSS
at ``scan_in_stage[105]`` (6.6, 138.2 um). Its voltage file
(``ir/VSS.voltage.csv``) holds 5,463 points over 5 mV, and every one of
them but 18 lies on one rail, y = 138.24 um, along the whole die. That
rail is the bottom rail of the spine's first row, 1.06 um above the
south lanes. The M5 straps of the spine begin at y = 138.757 um on VSS
and 138.256 um on VDD: pdngen keeps a strap one M5 spacing (0.072 um)
off the lanes' 1 um halo (top at 138.184 um), so no strap crossed the
VSS rail at 138.24, and only the 12 vias in the channels and edge
margins, about 260 um apart, joined it to the grid. The last row below
the north lanes had the same fault on its top rail (y = 184.14 um).

Fix (0a8f38c): the grid takes a 0.9 um halo above and below the lanes
(``macro_halo_y``), which cuts the same rows (3,149) and lets the straps
reach both rails. The floorplan check (``make floorplan-top``) now fails
a row's rail with more than 20 um between vias up from M2; on the old
floorplan database it failed::

    worst: 263.5 um without a via, VSS at y = 184.140 um, x 5.2 to 1074.4 um
    FAIL every row's rails joined to the straps at least every 20.0 um (2 rails not)

and on the new one it passes, as it does on the lane.

The clock trunk on global-route parasitics
------------------------------------------

The first run of the current flow (``make route-top`` from synthesis,
with the 48 um spine and the 0.9 um halo) built its tree as planned::

    [INFO FLW-0211] clk register clock arrival at the slow corner: min 759.8, mean 777.8, max 796.2 ps
    [INFO FLW-0212] Lane clk pins at the slow corner: min 437.1, max 439.3 ps, lane flops at about 775.3 ps
    [INFO FLW-0101] CTS slow: setup WNS 16.3 ps, TNS 0.0 ps, hold WNS 11.4 ps, TNS 0.0 ps

Global route had no overflow, but before repair it read setup -199.9 ps
and hold -139.1 ps at SS, and hold repair stalled at -126.5 ps on
``gen_column[2].u_drain/line_data_out[511]`` (the lane's drain output
into the third drain column) after 2,100 iterations and 3,867 buffers,
so the run was stopped. Read on that database's global-route parasitics
(a probe script, not in the flow), the tree had come apart:

==========================================  ============  =============
figure (SS)                                 tree stage    global route
==========================================  ============  =============
lane clk pins                               436 - 438     392 - 540
completion queue registers (mean)           776.3         923.1
write manager registers (max)               793.7         952.1
wire delay on clock_half_1_net              31.1          137.3
wire delay on clock_half_1_registers_net    31.2          101.2
==========================================  ============  =============

The guides of ``clock_half_1_net`` show why: in the full spine the router
took the 135 um run from layer to layer at almost every gcell, M2 and M3
included, and 12 um north and back, so the wire's resistance and length
were several times the placement estimate (M5 at 19 ohm/um, straight).
The trunk's buffers sit on the spine's middle line, where every layer is
nearly full.

Fix (f5a9b39): every run along the spine gets a repeater at least every
45 um (``trunk_spacing``), the ctrl_clk run too, so that a detour costs
little on each short run. The tree stage then read::

    [INFO FLW-0211] clk register clock arrival at the slow corner: min 833.6, mean 852.1, max 869.8 ps
    [INFO FLW-0212] Lane clk pins at the slow corner: min 512.3, max 516.0 ps, lane flops at about 851.0 ps
    [INFO FLW-0101] CTS slow: setup WNS 12.3 ps, TNS 0.0 ps, hold WNS 11.3 ps, TNS 0.0 ps

and global route (no overflow, 803 s)::

    [INFO FLW-0230] congestion.rpt: overflow 0 on 0 edges
    [INFO FLW-0101] Global route, before repair slow: setup WNS -115.1 ps, TNS -4593.9 ps, hold WNS -45.0 ps, TNS -2239.9 ps
    [INFO FLW-0101] Global route, before repair fast: setup WNS 185.8 ps, TNS 0.0 ps, hold WNS -59.9 ps, TNS -9201.3 ps

with lane pins at 499 to 529 ps. The registers under the east taps still
come out late: the completion queue's at 804 to 952 ps (mean 924.7), the
write manager's up to 951 ps, against 830 to 870 ps elsewhere. Below the
taps the tree builder's own nets run through the completion queue, the
most crowded stretch of the spine (``route_top_east_end``).

Detailed route and GDS
----------------------

The run went on through ``make route-top`` (scripts of f5a9b39). The
repair after global route (640 s) left::

    [INFO FLW-0101] Global route slow: setup WNS 10.7 ps, TNS 0.0 ps, hold WNS 4.3 ps, TNS 0.0 ps
    [INFO FLW-0101] Global route fast: setup WNS 187.2 ps, TNS 0.0 ps, hold WNS -37.3 ps, TNS -1274.1 ps

with 60 slew buffers and 1,966 hold buffers; hold repair left lane drain
outputs into the third drain column (RSZ-0064). Detailed routing ran its
five iterations on eight threads in 1 h 44 min (peak 9.0 GB)::

    iteration   0       1       2       3      4
    violations  66,144  23,183  18,144  6,285  3,772

against 116,852 and 52,043 after the congested pass's two iterations.
The router's report (``route_drc.rpt``) sorts them so:

=========================================================  =====
kind                                                       count
=========================================================  =====
M6 spacing, a top wire over a lane against a lane's strip  2,078
M4, M2, M3 end-of-line keep-out in the spine                 500
M2 shorts in the spine                                       171
M6 shorts with VSS over a lane's edge                        152
others (cut spacing, M3 and M4 shorts, M1 spacing ...)       871
=========================================================  =====

The first kind comes from the lane's strips: each stands for two of the
lane's minimum-width wires over two tracks, but as one 96 nm shape it
takes the kit's wide-metal spacing (SPACINGTABLE: 72 nm from width 0.033
up), which a 32 nm wire on the free track between two strips, 32 nm from
each, cannot keep. Fix (b458ccd): the top's M6 obstructions carry an
effective width of 32 nm; the router's response is not yet run. Of the 1,852 violations in the
spine, 1,614 lie east of x = 800 um, where the completion queue and the
write manager stand, the densest stretch of the spine.

Fill and the final stage (839 s) wrote the GDS with the lanes merged.
On the flow's own extraction::

    [INFO FLW-0101] Final slow: setup WNS -105.5 ps, TNS -1389.3 ps, hold WNS -4.5 ps, TNS -20.9 ps
    [INFO FLW-0101] Final fast: setup WNS 152.4 ps, TNS 0.0 ps, hold WNS -44.6 ps, TNS -1763.1 ps

and the flow's drop analysis read 0.80% on VDD and 1.31% on VSS (its own
source model, not the bump array that sign-off uses). The project's cell
report passes on it: 66,124 logic cells, 0 excluded, SLVT 0.16%.

A note on a lost stage: ``make pictures-top`` after b458ccd rebuilt the
top's stages from the grid up to the tree, since the picture depends on
the final database, and was stopped in global route; the final database
and its GDS, extraction and netlist were left as they were. The picture
in the README was drawn from that final database by the picture script
directly.

ECO on the second GDS
---------------------

The first ``make eco-top`` repaired on the final extraction (66 slew
buffers, 124 cells resized, 1,149 hold buffers; on its estimate setup
+10.0 ps and hold +8.0 ps) and then stopped in detailed routing::

    [ERROR DRT-1231] Pin u_completion_queue/gen_entry\[14\].u_result.u_register.q\[29\]$_DFF_P_/SE does not have access point

a pin of a net that the ECO did not touch, next to a new buffer. eco.tcl
now frees the net of each such pin named in its log (ECO_LOG) and runs
the router again, up to four times.

Sign-off on the second GDS, in parts
------------------------------------

``signoff run signoff/tlsrx_top.toml`` ran in two parts with ``--only``,
each with its own ``--out``, on ``build/tlsrx_top/pnr`` and the lane views
it was built on: the logic, layout and timing checks on six jobs, and
routing and LVS on three. DRC was left out: its windows take about an
hour and a half on eight jobs, and the router's violations are known.
Reported::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  rtl          6 of 7 items passed    (only the stale pending row: the check passes)
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    OPEN  electrical   7 of 13 items passed   (240 slew pins at SS, worst 0.518 ns)
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    OPEN  slack        22 of 30 items passed
    PASS  crossings    3 of 3 items passed
    PASS  macros       7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  constrained  19 of 19 items passed
    OPEN  clocks       11 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  exceptions   3 of 3 items passed
    OPEN  ir           0 of 2 items passed    (VDD 16.12%, VSS 16.68%)
    OPEN  levels       0 of 1 items passed    (the lane's run fails)
    OPEN  lvs          6 of 7 items passed    (158 shorts)
    OPEN  routing      4 of 32 items passed   (4,284 violations, 402 shorts)

- ``slack``: setup -105.5 ps at SS (``u_completion_queue/cpl_data[48]``
  into ``event_verdict[0]``, 34 endpoints), output setup -47.5 ps
  (``cpl_data[8]``), hold -4.5 ps at SS, -29.6 ps at TT and -44.6 ps at
  FF (the lanes' drain outputs into the third drain column), shift-mode
  hold -59.8 ps at SS (a lane's ``scan_out`` into its stage flop). The
  flow's extraction gave the same -105.5 ps.
- ``clocks``: port register skew 75.5 ps at SS (264.7 on the congested
  pass), clock slew 82.3 ps at 49 pins (778.1 at 1,201), both at the
  completion queue's ``cpl_data`` registers, under the east taps.
- ``routing``: M6 spacing 2,673, most of them the free tracks against the
  lanes' strips; the rest at the spine's east end.

Flat timing (``make check-flat-timing`` with this layout's sign-off
extraction, both netlists and each lane's SPEF by path) read setup
-116.4 ps and hold -25.4 ps at SS in functional mode, hold -47.9 ps at FF
(374 endpoints), and shift-mode hold -19.0 ps at SS and -42.7 ps at FF.

- ``ir``: with each lane's own run counted in (521.89 mW in all), VDD
  drops 16.12% (113 mV) at ``gen_lane[4].u_lane`` and VSS 16.68% at
  ``gen_lane[2].u_lane``; the congested pass's run had no lane power. The
  path from the top's M7 drops into the lanes' M6 pins is the first
  suspect; it is not yet traced.

The ECO with the retry, run directly
------------------------------------

Since ``make eco-top`` would first have rebuilt the top from the grid
(b458ccd changed an input of its chain), eco.tcl was run directly on the
second GDS with ``PNR_DIR=build/tlsrx_top/eco`` and ``ECO_LOG``. The
retry worked as written, but each round found another pin in the
completion queue left without access by the ECO's hold buffers::

    [ERROR DRT-1231] Pin u_completion_queue/gen_entry\[14\].u_result.u_register.q\[29\]$_DFF_P_/SE does not have access point
    [INFO FLW-0164] Router stopped on a pin without access (attempt 1): 1 pins in the log, 1 nets freed.
    [ERROR DRT-1231] Pin u_completion_queue/gen_entry\[27\].u_result.u_register.q\[29\]$_DFF_P_/SE does not have access point
    [INFO FLW-0164] Router stopped on a pin without access (attempt 2): 2 pins in the log, 1 nets freed.
    [INFO DRT-0199]   Number of violations = 24500.
    [INFO DRT-0199]   Number of violations = 15239.
    [INFO DRT-0199]   Number of violations = 14812.
    [INFO DRT-0199]   Number of violations = 12694.
    [ERROR DRT-1231] Pin u_completion_queue/gen_entry\[21\].u_record.u_register.q\[10\]$_DFF_P_/SI does not have access point

The third attempt routed four iterations (24,500 to 12,694 violations,
against 3,772 before the ECO) and stopped again at the start of the
fifth. The run was stopped by hand after its fourth start, as it was not
converging: 1,149 hold buffers and 2,643 rerouted nets in the completion
queue, the densest stretch, on a layout that still held 3,772 violations,
left the router worse off than it began. The ECO is for a routed top that
is nearly clean; this one is not yet.
