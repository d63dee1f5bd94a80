Top global route: the spine's east end
======================================

The global route of ``scan_order_top`` kept 50 overflows on 23 edges
after 30 rounds, nearly all at x 848.7 and 894.3 um. We read its saved
database (``11_route_congested``) for where and why, and routed copies of
the tree stage's database with one thing changed at a time.

Where
-----

The database's gcell grid holds each gcell's capacity and usage. The 50
overflowing gcells are 6 on M2, 27 on M4, 1 on M5 and 16 on M6, each one
track over. The columns at x 848.73 and 894.33 um overflow on M2, M4 and
M6 at once, because each holds one of the spine's M5 strap columns
(849.2 and 894.6 um) with its vias, which cost every layer one track.
The rest of that stretch is nearly as full. Usage over capacity across the
spine's height, and over the lanes beside it::

    cut x (um)   M2 spine    M4 spine   M6 spine   M6 over lane 3 (north)
    600          926/1154    634/938    377/703    1450/2140
    849.3        1095/1154   805/938    555/703    1557/2140
    894.9        1050/1154   826/938    537/703    1542/2140
    1000         838/1154    740/938    447/703    1450/2140

Over a lane the lane's own obstructions count as usage, so about 690 free
M6 tracks stand beside the spine on each side, and the top used about 110
of them at the east end.

What stands there
-----------------

The completion queue (11,001 cells) lies between x 814 and 939 um (5th and
95th percentile), between the drain 2 and the write manager. Per 10 um of
spine, its cells take 45 to 55% of the area and bring 8.7 to 12.0 pins/um2,
against 5 to 12% and 0.6 to 3.1 pins/um2 between x 270 and 790 um. In the
spine between x 790 and 950 um stand 16,665 cells: 12,194 logic cells,
2,635 repair buffers, 951 clock tree and skew trim buffers and 884 hold
buffers (5.3%).

The guides give the nets that cross each vertical cut of the spine::

    class                                        x 600   x 760   x 849.3   x 894.9   x 980
    drains 1 and 2 and the line bus to drain 3   640     651     576       561       425
    completion queue, inside                     4       4       465       528       31
    clock nets                                   20      25      158       164       38
      of which the queue's gated entry clocks    -       -       141       -         -
    lanes' scan_out to their stages              158     203     179       194       262
    stages to the lanes' scan_in                 72      72      49        44        26
    beat bus to the lanes' ing_data              177     226     137       55        0
    top scan links                               57      49      25        11        21
    other                                        174     82      39        91        398
    all                                          1302    1312    1628      1648      1201

The line bus and the lanes' scan links run the spine's whole length.
Every lane chain goes from its scan_in stage at the west end through its
lane to its scan_out stage at the east end, so 230 to 290 scan links cross
each cut. The completion queue adds its own 465 to 528 nets and 141
clock nets, since each of its 64 clock-gated entries spreads across the
whole queue, and lane 3's ing_data pins (x 819 to 940 um) draw the beat bus
into the same stretch. Of the 339 nets in the 50 overflowing gcells, 30
touch a hold buffer.

Probes
------

Each probe routed the tree stage's database with the stage's settings and
a congestion report every round (``-congestion_report_iter_step 1``);
overflow by round, and the share between x 790 and 950 um::

    probe                               round 2        4              6            8          12     end
    as the stage (base)                 3,830 (3,119)  1,560 (1,372)  955 (900)    706 (667)  464    50 after 30 rounds, in scan_order_top
    hold buffers taken out (9,362)      3,324 (3,081)  1,371 (1,356)  962 (958)    666 (665)  -      stopped at round 9, 919
    spine 795-945 um derated            24,085         -              -            -          -      stopped at round 3, 22,263
    east end held to 50% in placement   6,529 (2,003)  1,616 (693)    929 (399)    -          -      stopped at round 7, 790
    lanes' scan links not routed        828 (344)      133 (13)       47 (7)       36 (2)     14     stopped at round 16, 2, none in the east end
    both of the last two                363 (336)      10 (10)        -            1 (1)      -      0 after 12 rounds, 6 min 8 s

- Hold buffers: with every hold buffer taken out and its nets joined, the
  east end kept the same overflow round by round; only the west end
  (x 0 to 20 um, where the scan input ports' hold buffers stand) cleared.
  The hold buffers explain none of the east end's overflow.
- Derating the spine's east end (M2 0.30, M4 0.25, M6 0.10 between x 795
  and 945 um, one track a gcell each) pushed nets only into the first lane
  rows beside the spine, where a gcell holds three free M6 tracks, and the
  overflow rose tenfold.
- A partial blockage at 50% over the spine from lane 2's east edge to the
  middle of lane 3, during global placement only (placement met setup,
  +10.4 ps at SS; the tree stage then gave 2,090 trim and 10,017 hold
  buffers, -626.3 ps setup and -148.7 ps hold at SS). The queue spread west
  and the overflow went with it: at round 7, 381 of 790 lay between x 780
  and 800 um, where the stage's own route had none at that round.
- With the lanes' scan links and their buffers marked special, so that the
  router passed them over, the east end fell to 13 by round 4 and to none
  from round 10, and what was left stood in one column at x 10.8 um among
  the scan input ports' hold buffers. This is a bound: with the lanes' scan
  ports over their lanes, each link would still need a short run in the
  spine from the lane's pin to its stage flop. With the hold buffers taken
  out as well, the router ended without overflow after 12 rounds::

      M2             1898863        708712           37.32%             0 /  0 /  0
      M4             1981257        760187           38.37%             0 /  0 /  0
      M6             4065378        538768           13.25%             0 /  0 /  0
      Total         20544959       2782839           13.55%             0 /  0 /  0

Cause
-----

The east end's overflow is the sum of the spine's through traffic and the
completion queue. The line bus and the lanes' scan links cross every cut;
where the queue's own nets and clocks join them, every horizontal layer is
97 to 99% used and the strap columns overflow. Neither the hold buffers nor
the queue's density decide it, and spreading the queue only moves the
overflow west. Taking the lanes' 576 scan links (288 chains, in and out)
out of the spine clears it.

What is left
------------

- Lane scan ports over their lanes: each lane's ``scan_in`` and
  ``scan_out`` pins on the north or south edge above that lane, reached on
  M7, which is free over the lanes, with the stage flops in the spine at
  the lane's scan pins. This changes the interface, which puts all
  ``scan_in`` pins on the west edge and all ``scan_out`` pins on the east
  edge, and the scan port moves in ``global_place.tcl``.
- Within the interface, the same relief needs the lanes' scan links on the
  free M6 tracks over the lanes, which global routing offers no per-net
  control for.
- The west end's column at x 10.8 um belongs to the hold buffers on the scan
  input ports' nets, which the tree stage's rework is to cut.
- Detailed route of a database without overflow is not yet tried.

Fix 1: the CUGR router
----------------------

The CUGR router (``global_route -use_cugr``) routed the tree stage's
database with the stage's layer adjustments. It has no rounds of rip-up of
its own, so ``-congestion_iterations`` does not apply, and it wrote no
congestion report. It ended after 2 min 34 s (10 min with pin access),
far from clean::

    Stage 3: Maze routing on sparsified graph.
    Nets with overflow: 42571.
    Total wire overflow:   71001
    Min resource:          -10.376140412322263
    Bottleneck:            (3, 26, 248)
    [INFO GRT-0018] Total wirelength: 2340499 um
    [INFO GRT-0303] Global routing runtime = 00:02:34

The gcell grid it saved shows 43,952 gcells over on M4 and 26,891 on M6,
none on M2, and about 45% of the overflow in the spine between x 790 and
950 um. CUGR left M2 nearly empty and overfilled M4 and M6. Its gcell
capacities are not FastRoute's (614 M2 tracks across the spine at x 849.3
um against 1,154), so its overflow does not compare one for one with the
figures above. It wrote guides for 75,648 nets on M1 to M7 without a
warning; with this overflow they were taken no further. Slack on its
routes read -2,018.9 ps setup and -1,025.0 ps hold at SS.

Fix 2: a taller spine
---------------------

``spine_height`` at 46.5, 48 and 50 um (46.56, 48.03 and 50.02 um once
the north row sits on the M6 grid) took the netlist from the floorplan
through the tree stage and the same probe. The die grows from 1079.568 x
319.328 um to 1079.568 x 320.928, 322.400 and 324.384 um. The floorplan
check passes everything but the spine::

    FAIL spine 46.56 um high within (30.0, 45.0)
    FAIL spine 48.03 um high within (30.0, 45.0)
    FAIL spine 50.02 um high within (30.0, 45.0)

All three routed without overflow well before the stage's 30 rounds, the
48 um spine with::

    [INFO GRT-0018] Total wirelength: 2085396 um
    [INFO GRT-0303] Global routing runtime = 00:11:58
    M2             1991737        844808           42.42%             0 /  0 /  0
    M4             2074320        887774           42.80%             0 /  0 /  0
    M6             4146777        700298           16.89%             0 /  0 /  0
    Total         21050748       3352280           15.92%             0 /  0 /  0

The route stage itself, run on the 48 um tree stage, ended with
``congestion.rpt: overflow 0 on 0 edges``, no antenna flags, and saved
``11_route``::

    [INFO FLW-0101] Global route, before repair slow: setup WNS -782.8 ps, TNS -42377.7 ps, hold WNS -261.8 ps, TNS -372851.0 ps

Overflow by round (report number as the router names it), with the share
between x 790 and 950 um::

    round              2              3              4              6            8          10         11         end
    45 um (base)       3,830 (3,119)  2,151 (1,833)  1,560 (1,372)  955 (900)    706 (667)  636 (608)  513 (493)  50 after 30 rounds, 2 h 2 min
    CUGR, 45 um        -              -              -              -            -          -          -          71,001 (own count), 2 min 34 s
    46.5 um            1,894 (1,452)  822 (695)      520 (474)      234 (224)    153 (148)  106 (106)  46 (46)    0 after 13 rounds, 17 min 16 s
    48 um              1,599 (1,095)  513 (416)      351 (297)      108 (103)    51 (51)    18 (17)    2 (2)      0 after 11 rounds, 12 min
    50 um              1,864 (1,192)  497 (352)      245 (201)      80 (74)      56 (53)    17 (15)    -          0 after 10 rounds, 10 min 38 s

Usage over capacity across the spine at the east end, on the 45 um
stage's route and the 48 um one::

    cut x (um)   M2 45 um    M2 48 um    M4 45 um   M4 48 um   M6 45 um   M6 48 um
    849.3        1095/1154   1146/1227   805/938    854/998    555/703    595/748
    894.9        1050/1154   1146/1227   826/938    853/998    537/703    585/748

The spine's three extra micrometres add 73 M2, 60 M4 and 45 M6 tracks at
each cut, and the router used most of the M2 ones, so M2 at the east end
stays 93% full. 46.5 um is enough for global route but ends later and
with less margin; 50 um gains a round over 48 um. At the tree stage setup
TNS reads a quarter to two fifths worse than at 45 um and hold better;
with one placement per height this is not told apart from placement noise.

=========  =====================  ======================  ============
spine      setup WNS / TNS, SS    hold WNS, SS            hold buffers
=========  =====================  ======================  ============
44.96 um   -623.0 / -15,488.0 ps  -153.1 ps               9,362
46.56 um   -621.3 / -19,193.2 ps  -116.4 ps               9,216
48.03 um   -611.0 / -20,827.0 ps  -119.6 ps               9,822
50.02 um   -663.0 / -22,106.5 ps  -80.9 ps                9,552
=========  =====================  ======================  ============

Not checked
-----------

- Detailed route, and the repair after global route, on the 48 um route.
- The power bumps and the sign-off's power sources, which ``bumps.py``
  takes from the floorplan, for the taller die.
- Global route wirelength of the 45 um stage, which the records do not
  hold, so the cost of the taller spine in wire is not known.
- Guides from CUGR in detailed route.

Adopted
-------

The flow now sets ``spine_height`` to 48 um, and the floorplan check and
the specification's floorplan section follow it. The lane scan ports stay
on the west and east edges, as the interface states them.
