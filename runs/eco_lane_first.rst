First ECO on the routed lane
============================

``make eco-lane`` starts from the routed lane (the database of commit
3b6f7b5's ``make route-lane``) with sign-off's own parasitics, one SPEF a
corner, and its start matched the sign-off run on that layout::

    [INFO FLW-0101] ECO start slow: setup WNS -31.3 ps, TNS -62.6 ps, hold WNS 2.2 ps, TNS 0.0 ps
    [INFO FLW-0101] ECO start fast: setup WNS 240.4 ps, TNS 0.0 ps, hold WNS -8.0 ps, TNS -288.3 ps

Electrical repair fixed 29 slew violations with 20 buffers, setup repair
resized six cells (``u_ctrl/ghash_blk_slot`` to ``slot_pass[0]``), and hold
repair added 311 buffers. Every other cell is locked around legalisation,
so 336 cells were new, resized or moved and 667 nets lost their wires.

Routing
-------

The detailed router keeps the wires of the other nets and works on the
changed nets and on the violations that the routed stage left. A first run
with the flow's 64 iterations was stopped after ten, since each took about
12 minutes on eight threads and the count fell by only 3 to 10% an
iteration::

    iteration   0      1      2      3      4      5      6      7      8      9
    violations  8,921  5,756  5,608  5,040  4,675  4,445  4,282  4,161  4,038  3,814

The stage now stops after nine iterations and keeps 4,038 violations
(1,617 shorts, 1,191 end-of-line keep-outs, 580 metal spacing). Of them,
3,867 lie in x 80 to 100 um and y 40 to 80 um, in the channel of SRAM pair
1 where the banks' read data leaves the channel, as after the routed stage
(``runs/route_lane_channels.rst``). More iterations are not the fix there.

Result
------

On the flow's own extraction::

    [INFO FLW-0101] Final slow: setup WNS 10.2 ps, TNS 0.0 ps, hold WNS 26.2 ps, TNS 0.0 ps
    [INFO FLW-0101] Final fast: setup WNS 243.3 ps, TNS 0.0 ps, hold WNS 5.6 ps, TNS 0.0 ps

The sign-off configuration of the lane now reads the ECO's database and GDS.
The top still places and merges the lane as routed before the ECO, and its
timing views come from there too.

Sign-off
--------

``signoff run signoff/tlsrx_lane.toml --record`` on the ECO's database:
SIGNOFF FAIL, with slack failing only because its pending row was still
there (setup +10.2 ps at SS, hold +4.6 ps at FF, both modes). Before and
after the ECO::

    item                  3b6f7b5 (routed)      c1b2f92 (ECO)
    setup, SS             -31.3 ps              +10.2 ps
    hold, FF              -8.0 ps               +4.6 ps
    router violations     5,478                 4,004
    traced shorts         1,915                 1,472
    LVS shorts            48                    42
    DRC markers           202                   186 (73 of 364 windows)
    pins over 0.32 ns     125                   70 at SS
    clock slew, TT        401.8 ps (37 pins)    389.1 ps (49 pins)
    port register skew    93.9 ps               86.0 ps

The own checks on the ECO's layout: cell report PASS (51,946 logic cells,
0 excluded, SLVT 0.09%), scan shift PASS (36 chains, longest 220), scan
isolation PASS, clock tree FAIL (147.8 ps of register skew at SS and
114.6 ps at FF against 60).
