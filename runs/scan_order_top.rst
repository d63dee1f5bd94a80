Top scan chains by whole clock leaves
=====================================

The tree stage of ``route_top_skew`` needed 13,827 hold buffers, and the
global route that followed kept 26 overflows after almost two hours. We
looked at where the hold misses came from before trying the route again.

Cause
-----

A probe read the tree stage's database of that run (commit c1b2f92), took
out its 10,730 hold buffers with ``remove_buffers`` and listed every hold
miss with its clock skew::

    corner   hold misses   on SI pins   SI median skew   SI median slack
    SS       5,174         2,924        -142.1 ps        -44.0 ps
    FF       6,112         4,072        -101.5 ps        -31.1 ps

Most misses were scan links, and their skew was far larger than the
registers' spread would suggest. The top's tree is about 970 ps deep at
SS, and with the 5% derate two registers whose clock paths part near the
root differ by about 97 ps for hold before any real skew counts. The
chains were cut into thin horizontal bands across the spine, 71 bands of
185 flops in a spine 45 um high, so a band took about one flop from each
clock leaf it crossed, and nearly every link joined two leaves. Inside one
leaf the clock path is common down to the leaf's driver, and only the
leaf wire is derated.

Fix
---

``top_scan_stitch.tcl`` now orders each clock's leaves west to east, walks
each leaf whole from its westmost flop, and deals the leaves in that order,
each to the chain that holds the fewest flops so far. Every chain still
runs once from its scan_in port on the west edge to its scan_out port on
the east edge, and only about one link in sixteen joins two leaves. The
probe stitched the same database again with each variant (no electrical
repair after stitching, so long links are unbuffered)::

    variant                                    hold misses SS / FF   on SI pins SS / FF   setup WNS SS
    bands (the tree stage as run)              5,174 / 6,112         2,924 / 4,072        -142.7 ps
    runs of neighbouring leaves, one a chain   2,537 / 2,435         -                    -811.8 ps
    leaves dealt, grouped by clock gate        2,725 / 2,668         277 / 357            -681.4 ps
    leaves dealt, west to east (flow)          2,818 / 2,725         379 / 442            -361.6 ps

A chain that takes a run of neighbouring leaves needs a feed from the west
edge to its first leaf and a drain to the east edge, up to 1,000 um each,
and missed setup in functional mode. Grouping the leaves of one clock gate
together put links of 500 um between a gate's far leaves. The flow deals
the leaves by position alone; the worst links left (-361.6 ps) were
unbuffered, and the electrical repair after stitching buffers them.

Result
------

``make route-top`` with this change (the placement stages ran again first,
because the functional SDC had changed since the last placement) gave at
the tree stage::

    stitching              um between flops   hold endpoints   hold TNS SS before repair   hold buffers
    bands (c1b2f92)        109,598            10,778           -295,306.9 ps               13,827
    whole leaves           120,737            6,395            -184,557.1 ps               9,362

After repair, hold was -153.1 ps at SS and -121.0 ps at FF (TNS -6,838.4
and -12,185.2 ps), against -150.9 and -120.1 before, and setup -623.0 ps
at SS, against -624.1. The worst hold endpoint is a link between two
leaves into ``gen_column[3].u_ingress.beat_data_out[249]`` that repair
cannot mend within the setup margin (``RSZ-0064``).

Global route
------------

The fewer buffers did not open the spine. Global route took 30 rounds and
2 h 2 min again and kept overflow::

    M2             1898863        802474           42.26%             1 /  0 /  6
    M4             1981257        895598           45.20%             1 /  0 / 27
    M5             1827024        326647           17.88%             1 /  0 /  1
    M6             4065378        720271           17.72%             1 /  0 / 16
    Total         20545535       3528095           17.17%             4 /  0 / 50

Its report lists 23 edges, nearly all at x 848.7 and 894.3 um in the
spine's east end (among the completion queue's, the third drain column's
and the scan input stages' nets) and a few on the free M6 tracks over
lane 3, where a track holds one net. Since these are the same places as
before with a third fewer cells, the cause there is the demand of the
completion queue and the drain column at those two x positions, not the
hold buffers. The stage stopped, and ``make route-top-congested`` took the
database on.

What is left
------------

Most of the remaining hold misses are functional: the 288 receive inputs
into the four receive entries (1,040 endpoints in the probe, -85 ps on average at SS)
and the scan input ports into their stage flops (265), where a port with a
minimum input delay of zero meets a 970 ps tree under the 5% derate, and
the lanes' drain outputs into the drain registers (709).

The setup miss is a scan input port again. The scan_in pins spread over
the whole west edge (y 3 to 317 um), beside lanes 0 and 4, while their
input buffers and stage flops sit in the spine at x 5 to 16 um. Hold
repair put its buffer on the port's net at the pin, over lane 4, and the
legaliser moved it off the lane into the channel at x 265 um::

    275.9 1710.8 ^ scan_in[47] (in)                  pin at (0.0, 40.7)
    250.3 1961.0 ^ hold41082/Y (BUFx2_ASAP7_75t_R)    at (265.5, 94.2)
    296.4 2257.5 ^ input551/Y (BUFx2_ASAP7_75t_L)     at (16.0, 144.2)
                            -621.7   slack (VIOLATED)

Neither fix was tried in this run: scan pins on the spine's part of the
edges (or hold repair kept off the port nets, with the delay put after the
input buffer), and a shallower top tree for the port hold misses.
