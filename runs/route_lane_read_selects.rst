Lane with clock gate copies and read selects at their pins
==========================================================

The two probes of ``lane_probes`` went into the flow (commit baa5276):
each clock gate gets a copy for its registers in every SRAM column but its
fullest, with the builder's gate clusters held to 30 um, and every cell on
an SRAM's read data is moved next to its pin after global placement. The
top now takes the lane after its ECO (views, netlist, parasitics, GDS).
``make views-lane`` ran the lane again from global placement.

Route
-----

::

    [INFO FLW-0063] 1024 read selects moved next to their SRAM pins.

Global route kept no overflow, and its repair ended at +25.0 ps setup at
SS and +5.9 ps hold at FF. The detailed route (five iterations on eight
threads, 87 minutes) converged much further than the last pass::

    iteration                    0        1        2        3       4
    route_lane_channels       41,890   16,491   13,570   6,404   5,553
    this run                  33,442    9,545    7,317   1,393     666

519 of the 666 violations left lie in x 80 to 100 um, y 40 to 80 um, at
the mouth of pair 1's channel. The flow's extraction of the routed lane
gave setup -53.4 ps at SS and hold -13.3 ps at FF.

ECO
---

The ECO first stopped in setup repair::

    [WARNING STA-1648] build/signoff/tlsrx_lane/parasitics/SS.spef line 2710910, instance u_staging/hold9157:A not found.
    [INFO FLW-0101] ECO start slow: setup WNS -41.6 ps, TNS -120.5 ps, hold WNS -108.6 ps, TNS -623.6 ps
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_ctrl/ghash_blk_slot$_SDFFE_PN0P_/QN' and net 'net4159' at grid (160455, 21375): found route to 1 pins, expected 4

It had read sign-off's extraction of the previous lane's layout, which
``build/signoff`` still held, so it started from the wrong slack and
repaired nets whose global route no longer reached their pins. The ECO now
reads the start database's own extraction unless ``ECO_PARASITICS`` names
sign-off's extraction of the same layout (commit d6a40dd). With it, repair
ran through on the same database (setup -53.4 to +10.3 ps at SS, hold
-13.3 to +8.0 ps at FF, 499 hold buffers; 520 cells new, resized or moved
and 1,047 nets rerouted), and the router's nine iterations went
2,074, 938, 907, 608, 429, 332, 268, 170 and 72. The flow's extraction of
the result gave setup -22.1 ps at SS and hold +5.2 ps at FF.

Sign-off
--------

``signoff run signoff/tlsrx_lane.toml --record`` on that layout::

    SIGNOFF FAIL tlsrx_lane (not signed off): 21 passed; failed: drc, slack; open: routing, lvs, clocks, electrical

DRC failed only on its stale pending row: no marker of a rule that stock
blocks pass in the 73 windows the deck drew. Slack failed on setup, which
sign-off read exactly as the flow had::

    fail setup/func/SS: -0.022144 ns (at least 0), u_ctrl/ghash_blk_slot$_SDFFE_PN0P_/QN to u_ctrl/slot_pass[0]$_SDFFE_PP0P_/D; 3 of 16943 endpoints miss

Against the sign-off run after the first ECO (``signoff_lane_eco``)::

    figure                              c1b2f92       this run
    router violations (flow)            4,038         72
    sign-off checker violations         4,004         41
    traced shorts / LVS shorts          1,472 / 42    11 / 7
    DRC markers of non-stock rules      186           0
    setup at SS / hold at FF            +10.2 / +4.6  -22.1 / +5.2 ps
    clock slew at TT                    389.1 ps, 49 pins   74.6 ps, 14 pins
    port register skew at SS            86.0 ps       54.9 ps
    pins over 0.32 ns slew at SS        70            37
    wire length                         609,477 um    585,863 um
    IR drop                             0.27%         0.38% (2.63 mV)

The clock gate copies took the clock slew from 389.1 to 74.6 ps; what is
left is on the staging block's ingress row registers, and the slew pins
are now data pins of the record table. The routing, LVS and setup misses
left are what the ECO's second round is for: the first round's reroute
lost 32 ps against its estimate, and its router had not converged.

Second round
------------

The second round (``mk/route.mk`` at c4dc178) ran once as a preview in a
folder of its own, from the first round's final database and extraction::

    [INFO FLW-0101] ECO start slow: setup WNS -22.1 ps, TNS -43.7 ps, hold WNS 15.7 ps, TNS 0.0 ps
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 4 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 76 hold buffers.
    [INFO FLW-0161] 77 cells new, resized or moved, 154 nets rerouted.

Its router went 341, 192, 185, 71 and 71 in five iterations and had not
finished when the session ended, so this round has no extraction and no
sign-off yet, and the flow's own run of both rounds (``make views-lane``)
was stopped in its first round. Whether the slew repair alone mended the
setup path was not checked.
