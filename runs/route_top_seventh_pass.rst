Top, seventh pass: the lanes' scan pins beside their lanes
==========================================================

The sixth pass's router left 207 violations in one spot of the spine's
east end, and three ECO tries on it blew up there. We read the routed
wires of that pass by layer, 50 um bins of x and owning unit, over the
spine's height (scratch probe on ``final.def`` of ``route_top_sixth_b``)::

    x bin (um)     M2      M3      M4      M5      M6      M7   (um of wire)
    300         24,713  10,560  23,902   5,559  18,219     103
    600         24,637   8,633  23,067   5,265  16,328      77
    750         30,766  28,239  36,255  15,268  31,892   4,809
    850         25,747  23,895  33,482  10,851  31,090   3,401

Against the tracks that a 48.3 um spine holds in a 50 um bin, M4 was 72%
and M6 85% used at x = 750 um, against about 48% and 50% in the middle of
the spine. The horizontal layers were the limit there. By owner, a third
of the east end's wire was the completion queue's (44,000 to 55,000 um a
bin), then the third drain column and the repair buffers' nets, which are
mostly the long through nets. The lanes' free M6 tracks next to the spine
carried under 1,000 um a bin. The global-route probe of
``runs/route_top_east_end.rst`` had found the same thing by cut: 230 to 290
lane scan links crossed every cut of the spine, because every lane chain
entered on the west edge and left on the east edge, and the east end
cleared once they were taken out.

Change
------

Each lane's 36 chains now have their top pins on the die edge beside that
lane (north for lanes 0 to 3, south for 4 to 7), on M7 at the x of the lane
pin that they serve, away from the lane drops' M7 straps; the top's own 72
chains keep the west and east edges (``flow/scripts/top_pins.tcl``).
Global placement moves each scan port's buffer, inverter and stage flop to
the spine row nearest its pin, at the pin's x (``place_scan_port_paths`` in
``flow/tlsrx_top/pnr.tcl``). The link from pin to stage flop crosses the lane
on M7, which the top hardly used (0.5% of its capacity on the sixth pass).
The plan, the interface and the integration notes follow; the design
review's cases S5 to S10 cover the change (pin counts by edge, straps, hold
on the short links, bare M7 links).

``make route-top`` with the scripts of 1bc7206 and the lane's sixth ECO
round's views (``route_top_seventh``)::

    stage                                   sixth pass          seventh pass
    placement slack (SS, placement RC)      -39.2 ps            +42.4 ps
    resize stage buffers                    4,623               1,499
    nets over the cut at x = 760 / 849 um   1,913 / 1,747 (a)   930 / 1,122 (b)
    tree stage: setup before repair         -128.3 ps           -1.4 ps
    tree stage: hold buffers                3,479               2,121
    tree stage: setup / hold after repair   -6.6 / +10.4 ps     +18.5 / +9.2 ps
    tree stage time                         about 2.5 h         9 min
    global route wire                       2,165,992 um        1,679,941 um
    M2 / M4 / M6 demand                     42.3 / 45.6 / 18.0% 32.8 / 33.0 / 12.2%
    global route time                       18 min 53 s         2 min 28 s
    setup / hold before repair (GR RC)      -112.0 / -83.0 ps   -46.3 / -5.6 ps
    after the repair stage (GR RC, SS)      +10.4 / -45.9 ps    +11.7 / +9.7 ps
    repair stage time                       about 1.8 h         11 min

(a) on the routed sixth pass, whose tree and repair buffers split long nets;
(b) on the placed seventh pass. Both count nets whose pins span the cut.

The router's first iteration had 5,291 violations at 20% where the sixth
pass had 14,162 at that point.

Clock trim fault
----------------

The registers' clock arrivals at SS spread wider after the skew trims than
before them: 680.9 to 811.0 ps before the tree stage's trims and 795.4 to
864.4 ps after, and 748.7 to 823.9 ps before the repair stage's trims and
784.7 to 876.1 ps after. The latest registers after the trim (270 of them,
in the south half of the spine at x 400 to 500 um) were the latest before
it too, and their clock path showed two trim stages ahead of
``clkbuf_2_0_0_clock_tap_3_net``, a tree node that drives nine leaf buffers
and a register. Its own register was early, so the trim took the node as an
early leaf driver and put a stage ahead of it, which delayed its nine late
leaves too. The trim now puts such a node's stage between the node and its
registers only, and keeps stages ahead of a node for nodes whose whole
subtree is early (``flow/scripts/top_clock_trim.tcl``). The detailed route
of the faulty tree was stopped at 20% of its first iteration, and the pass
was started again from the tree stage.

ECO, fourth try on the sixth pass
---------------------------------

Before the seventh pass, a fourth ECO try ran on the sixth pass
(``eco_top_fourth``: ``ECO_SETUP_MOVES=vt``, ``ECO_DESIGN_REPAIR=0``,
``ECO_PDN_STACKS=1``, up to 20 router iterations, the lane's sixth-round
views). Setup repair with threshold swaps only took the estimate from
-123.1 to -46.0 ps (481 swaps, 11 cells sized up); hold repair added 208
buffers, where its own summary (RSZ-0032) said 27, which also accounts for
the third try's 194 new cells beyond its reported buffers. The router had
to restart twice on pins without access, left 43,174 violations after its
first iteration and 40,006 at 30% of its second. It was stopped to free
the machine for the seventh pass, whose east end no longer holds the lanes'
scan links.
