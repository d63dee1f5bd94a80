Lane: SRAM channels held to a share of their sites
==================================================

The detailed route of ``route_lane_taps`` kept 15,832 violations after six
iterations, and 15,560 of them lay in one place: x 80 to 100 um above the
logic band, the channel of SRAM pair 1 (banks 1 and 5), mostly M3 shorts
along bank 1's pin edge. The other three channels routed.

Cause
-----

We counted the cells of each channel on the repaired database of that run
(``11_repair``, cells whose origin lies in the channel above the SRAMs'
lower edge, 1,008 um2 of channel each)::

    channel   cell area   of which
    pair 0    216.8 um2   bank data registers 93.3, read registers 19.0
    pair 1    553.4 um2   write-data selects 187.5, ingress copy 52.9, write buffer 32.1
    pair 2    420.3 um2   write-data selects 174.1, write buffer 14.6
    pair 3    249.3 um2   bank data registers 93.3, read registers 31.0

The write buffer and the ingress copy feed all eight banks' write data, so
the placer put their registers and the repair buffers of their fan-out in
the middle channels, where they joined the banks' own write-data selects.
Each channel also takes both banks' pin edges (128-bit write data, read
data and mask of two 256 x 128 SRAMs), and pair 1's channel had no room
left for the router to reach them.

Fix
---

``lane_macros.tcl`` puts a partial placement blockage over each channel,
and ``global_place.tcl`` removes it after global placement, because the
detailed placer takes a partial blockage as a hard one. We judged the
share by global placement alone (probes on ``5_scan``, same options as the
flow)::

    max density   pair 1 cells   pair 2 cells   worst slack   placement area
    30 %          73.0 um2       73.9 um2       -250.5 ps     +23.3 %
    55 %          202.7          179.3          -3.5          +25.8
    65 %          295.4          258.9          +102.7        +15.5
    75 %          341.3          289.9          +98.4         +12.1
    none          427.8          356.9          +86.9         +7.0

At 30 % the banks' registers left the channels and timing fell apart. 65 %
kept the best slack, and the flow takes it (``channel_density``).

Result
------

``make route-lane`` at this change ran through repair; the global route
took 19 minutes, against about 7 before, and ended with 0 overflow::

    M2              574025        213007           37.11%             0 /  0 /  0
    M3              764885        283651           37.08%             0 /  0 /  0
    M4              673065        233290           34.66%             0 /  0 /  0
    Total          3238982       1057702           32.66%             0 /  0 /  0

After repair the channels held 194.3, 384.2, 341.3 and 223.0 um2 (pair 0
to 3), setup was +20.2 ps at SS and hold +7.4 ps at FF on global-route
parasitics, with 738 hold buffers and 18,525 um2 of cells (55 %).

Detailed route
--------------

The first iteration of the detailed router then left 41,890 violations,
against 51,429 before, and the second 16,491, against 27,856. On four
threads an iteration took 40 minutes, so the stage now stops after four
iterations on eight threads and keeps what is left for this first pass to
GDS. After the second iteration the violations lay here::

    place                          violations
    channel of pair 1              5,510
    logic band, x 75 to 175 um     7,830
    channel of pair 2              1,009
    logic band elsewhere           1,265
    channels of pairs 0 and 3      94 and 0

Pair 1's channel is still the worst, and the middle of the logic band,
which took the cells that left the channels, has become the second.

Fences tried
------------

The channels' own cells are 533 a pair: both banks' row and data registers
and clock gates, and the read registers with their selects. We tried to
keep every other cell out of the channels with an exclusive region for
each channel holding those cells. Global placement diverged with every
option set (GPL-0305, the regions' overflow fixed at 2.585 from the first
iteration), and detailed placement of the 65 % placement with the regions
added ran more than 15 minutes without ending, as it did with the partial
blockages left in. Neither went into the flow.

First pass to GDS and sign-off
------------------------------

``make route-lane views-lane`` at commit 3b6f7b5 carried that placement to
GDS and the hand-off views. The detailed route went 41,890, 16,491, 13,570,
6,404 and 5,553 violations in its five iterations; the fourth report puts
4,214 of the 5,553 in pair 1's channel, mostly at y 45 to 70 um, where the
read data pins of both banks sit, and 813 in the logic band under it. The
read registers of every channel ended in the logic band (channel 1's spread
from x 63 to 157 um), so all 256 read data nets of a pair leave its
channel. The abstract check found no M6 shape on the 692 free tracks::

    FREE_TRACKS PASS 42960 M6 shapes, none on the 692 free tracks

``signoff run signoff/tlsrx_lane.toml -j 8 --record`` on that layout then
ran every check::

    SIGNOFF FAIL tlsrx_lane (not signed off): 9 passed; failed: equiv, rtl, crossings, placement, macros, grid, antenna, corners, parasitics, goals, record; open: gatesim, structure, routing, power, ir, drc, lvs, slack, clocks, electrical

Every check in the failed list passed its items and failed only on its
own pending row, which is now removed. The open ones, with the run's own
figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -31.3 ps at SS (2 endpoints), hold -8.0 ps at FF (88 endpoints, bank data registers to their SRAM's write data)
   * - routing
     - 5,478 markers of the router's checker, 1,915 shorts in the trace
   * - lvs, drc
     - 48 shorts; 202 markers of non-stock rules in the 73 windows the deck ran
   * - clocks
     - clock slew 401.8 ps at TT against 60 at 37 pins, port register skew 93.9 ps against 47.2, both on the ingress copy's gated tree
   * - electrical
     - 125 pins over the 0.32 ns slew limit at SS
   * - gatesim
     - every run fails at time 0 with registers started at one (below)
   * - structure, power, ir
     - configuration faults: ``res_verdict[2]`` is constant by design and is now listed, and the workload named its run without the seed

The gate-level runs with registers started at one stop at the first clock
edge on an assertion of the top's completion queue, which is guarded by
the top's pipelined reset. That reset reads deasserted until the reset
input has passed the pipe, so the assertion sees state that was never
reset. The RTL runs and the gate-level runs from three random starting
states show no error. The completion queue's checks now wait for a first
reset (a register with an initial value of zero, set while reset_n is
low), and ``signoff run --only bench,gatesim,mutants`` on the lane then
passed 24 of 24 gate-level runs, the bench and the mutant bars; the top's
``--only lock,design,bench,coverage,mutants`` passed as well.

With the workload named with its seed and the constant output listed,
``signoff run --only structure,power,ir`` on the same layout passed all
three items (commit 65cf0f3): 62.05 mW in the workload run, 47.85 mW of it
the SRAMs' Liberty figure, and a static drop of 0.27 % (1.87 mV) with the
supplies fed at the lane's M6 pins.

The project's own checks on the same layout: the cell report passed
(51,615 logic cells, 0 excluded, SLVT 0.07 %), the scan shift passed (36
chains, 7,903 flops, longest 220), and the clock tree check failed with
154.6 ps of register skew at SS and 120.1 ps at FF against 60.

The next fix is therefore for the read side: keep each channel's read
registers and selects in the channel, at the height of their pins, and the
write buffer's and ingress copy's registers out of it. A probe of that
placement (the channels' data registers, read registers and read selects
locked at the height of their pins during global placement, the write
buffer's and ingress copy's registers and the placement buffers moved to
the band after it) gave +81.5 ps after detailed placement and +20.5 ps
after its clock tree, but its global route kept overflow after 30 rounds
and began dropping the rule of channel 1's read clock net
(``clknet_0_u_staging/g_channel[1].u_read.gated_clk``), so we stopped it
after 45 minutes. The channels then held 245, 456, 370 and 259 um2 of
cells (pairs 0 to 3): the locked registers came on top of the write-data
selects rather than in place of them, and pair 1's channel, which the
write buffer and ingress copy feed from the middle of the lane, is still
the fullest. Channels of unequal width (wider for the middle pairs) and
placing the write-data selects at the channels' mouths are not tried.
