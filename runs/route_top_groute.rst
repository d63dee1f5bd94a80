Top global route after the clock tree
=====================================

The top's global route stage had never ended. Its router ran more than 80
minutes with overflow left and logged, again and again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_completion_queue\/gen_entry\[55\].u_record.gated_clk

Where and why
-------------

We routed copies of the tree's database in probes of three rounds, with the
clock rules taken off, and read the congestion report and the guides::

    M2   1898471   940036   49.52%   4 / 0 / 1482
    M4   1771525   887542   50.10%   5 / 0 / 2558
    M6   2680729   563278   21.01%   6 / 0 / 3129
    Total                                    7170

Every overflow was horizontal, and 91% of it lay in the spine between x 800
and 950 um, one or two tracks an edge over the spine's whole height; the
rest was on M6 over lanes 3 and 7 next to it. That stretch holds the
completion queue at 46 to 48% of its row area, and 2,200 to 2,500
horizontal wires cross each cut there, against 1,350 to 1,450 west of it
(549 of them the line bus from drain 2 to drain 3, 433 completion queue
nets, 325 repair buffer nets, 190 clock nets). The lanes' free M6 tracks
carried only 25 to 45 wires at that place.

Two settings made it worse. The tree had non-default rules on 313 nets,
and with overflow left the router drops one net's rule and starts its
rounds again (48 restarts in 26 minutes of one probe). And the router
rounds each gcell's derated capacity down on 0.57 um gcells, so the
adjustment of 0.25 on M6 cut M6 by 34%, and even 0.05 cut it by 24.6%:
any adjustment costs one of the three free tracks over a lane.

Fix
---

The tree is built with ``-apply_ndr none``, and the adjustments are M2
0.25, M3 0.25, M4 0.15, M5 0.15, M6 and M7 0::

    probe                        adjustments                     result
    rules kept                   0.25 on all                     48 restarts, unfinished after 26 min
    rules off                    0.25 on all                     7,170 after 3 rounds
    rules off                    the lane's, M7 0.05             2,976 after 3 rounds
    rules off                    the lane's, M6 and M7 0         1,336 after 3 rounds
    rules off                    committed set                   546 / 199 / 40 / 4 at rounds 5 / 10 / 15 / 20, 0 at 22 (43 min)

The stage's own route, on a copy of its tree, then reached 0 overflow in 16
rounds and 21 minutes. Setup repair after it stalled for 12 minutes at
-292.0 ps on ``scan_out[288]``: that port belongs to the ctrl_clk chain, and
the SDC timed every scan port against clk. The chain's two ports now take
ctrl_clk in both modes, which gave +1,187.7 ps on that port on the same
tree. ``make route-top`` at commit 432503c gave +7.3 ps setup at SS
and -170.8 ps hold after the clock tree stage, against -421.8 ps before.

Not yet known: whether the detailed router finds M6 in the spine's east
end tight now that it is not derated, and whether the stage's repair
finishes in reasonable time. Moving the completion queue away from the
drain 2 to drain 3 bus, and scan orders that don't double back across the
east end (about 200 scan links cross x 850 to 950 um, 71 in the west), are
not tried.
