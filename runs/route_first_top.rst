First clock tree and route of the top
======================================

These runs took the placed top past placement: clock trees for ``clk`` and
``ctrl_clk``, the lanes' clock branch, the scan enable tree, the top's 72
scan chains, repair, global route and, where it got that far, detailed route,
fill and the GDS. ``make route-top`` runs the stages after ``make place-top``.
Trials ran the same scripts in run-time folders under the top's build folder.
Timing is OpenSTA with the committed functional SDC, SS and FF loaded
together, and the lanes still without a timing view, so every path into or
out of a lane is untimed.

Why the top did not route
-------------------------

The global router gives M6 and M7 over the lanes next to no capacity. The
lane's abstract leaves one M6 track in three open, but those tracks do not
show in the router's resources, and M7 above the lanes, where the abstract
has no obstruction at all, goes with them. Shrinking each M6 obstruction of
a routing copy of the abstract by 40 nm a side changed nothing; dropping
them showed the size of it::

    M6         Horizontal    1544589  ->  4729619   (original resources)
    M7         Vertical      1546037  ->  8238889

So every horizontal net of the top runs in the spine, and the spine was too
low for them. Between x = 725 and 875 um, where the completion queue, the
write manager and the ingress pins of lanes 3 and 7 meet, 1,500 to 1,700
nets cross each vertical cut, against about 1,500 horizontal tracks in a
36 um spine after the 25% derating. The old report's overflow, 22,017 on
15,519 edges, sat there.

``GRT-0229`` (vertical usage 65535) came back twice in those rounds, at
gcells (1403, 291) and (1403, 292), x = 800 and y = 166 um, while ``clk``
(6,658 pins) and ``scan_en`` (13,363 pins) were still unbuffered. With nets
over 1,000 pins left out the router never stopped that way, and once the
trees are built no net is that large. We did not find which edge's usage
wraps.

What we changed
---------------

We judged each idea by a global route of the placed top with two rounds of
congestion repair, 25% derating on M2 to M7 and nets over 1,000 pins left
out:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow
     - Note
   * - 36 um spine, as committed before
     - 65,026
     - M2 31,806, M4 17,857, M6 9,898
   * - 36 um, lanes' M6 obstructions dropped for the router
     - 39,215
     - M6 over the lanes at 30% by region adjustment
   * - 45 um spine
     - 2,034
     - the floorplan check's largest spine
   * - 45 um, placement density 0.45 for 0.62
     - 6,298
     - longer wires, 10% more demand
   * - 48 um spine
     - 381
     - 366 with the lanes' M6 opened as well

Opening the free tracks to the router helped little once the spine was tall
enough, and a copy of the abstract would not be the lane's, so the top keeps
the real abstract and the spine grows. The spine is now 44.96 um, which the
floorplan check allows, and the die 1,079.6 x 319.3 um (3.38:1).

Clock trees
-----------

The lanes have no timing view, so the tree builder would not see their clk
pins as sinks. The stage takes them off ``clk``, builds both trees, and then
hangs the eight pins on a branch of their own: one BUFx12 in the spine feeds
one between columns 0 and 1 and one between columns 2 and 3, each with four
lane pins around it. A lane's flops see their pin's arrival plus the lane's
own insertion, taken as 350 ps at SS until the lane's slow view exists, when
the stage reads it from the clk pin's clock tree path. Delay stages (BUFx4)
go ahead of whichever side is early, and ahead of the ``ctrl_clk`` tree to
bring it to the ``clk`` flops' mean. On the 45 um placement::

    lane_clock_delay: 4 delay stages, mean arrival 846.5 ps against 831.3 ps
    ctrl_clk_delay: 14 delay stages, mean arrival 842.9 ps against 830.0 ps
    clk register clock arrival at the slow corner: min 768.0, mean 829.9, max 985.0 ps
    ctrl_clk register clock arrival at the slow corner: min 847.1, mean 849.1, max 850.7 ps
    Lane clk pins at the slow corner: min 496.7, max 497.7 ps, lane flops at about 847.2 ps

The ``clk`` tree is deep: 12 buffer levels in the register tree, eight to
the 135 clock gates, and 56 delay buffers that the builder added to balance
the two (``CTS-0036``). Its insertion is about 830 ps, against 350 ps
assumed for a lane. The latest flops sit at the spine's two ends, where the
port registers are: on the first 48 um trial the scan port registers at the
west end arrived about 150 ps after the mean. That breaks the sign-off's
30 ps rule for port registers and gives most of the hold misses from input
ports.

Scan chains
-----------

The top's 13,164 ``clk`` scan flops form 71 chains of at most 186 flops and
its 55 ``ctrl_clk`` flops one chain on bit 288; the scan port registers stay
plain flops and out of every chain. Chains cut by x slices needed a wire
from the west edge to their slice and on to the east edge, and a port path
read -3.7 ns (``scan_out[291]``). The chains are now horizontal bands, each
stitched west to east one clock leaf after the other. Woven by x alone, a
band kept crossing between leaves, and on the first 48 um trial 3,964 scan
inputs still missed hold at FF after 13,019 hold buffers. Taken leaf by
leaf, the chains hold 112 mm of wire between flops against 75 mm. The
``ctrl_clk`` chain still crosses the whole spine to its ``scan_out`` pin and
is the worst setup endpoint, -421.8 ps at SS with placement parasitics.

Hold repair after the tree stopped at its buffer limit (``RSZ-0060``) with
7,299 endpoints to go, so the clock tree stage now repairs setup only and
leaves hold to global route, with room for more buffers.

Global route after the tree
---------------------------

The tree, the scan chains and the scan enable tree add 18% to the routing
demand. The same two-round probe on the clock tree database of the 45 um
spine read 27,246, six in seven of it between x = 800 and 1,000 um, in the
spine and spilled over lanes 3 and 7, whose ingress pins lie at x = 819 to
940 um::

    M2             1898471       1028153           54.16%             7 /  1 / 15171
    M4             1771525        892954           50.41%             5 /  0 / 5495
    Total          9976760       3526991           35.35%            19 /  7 / 27246

``make route-top`` ran its global route with 30 rounds on that database for
80 minutes. The rounds ended with overflow, and the router, told to allow
congestion so that the stage could save the database apart, started a new
set of 30 rounds instead of stopping, so we stopped it; there is no
``11_groute.odb``. A 48 um spine was no quicker: with the lane's derating
(M2 0.30 down to M6 and M7 0.05) the router reached round 19 of 30 in 50
minutes, and a run capped at eight rounds began its third set of eight
after 35 minutes. Each round after the tree took one to four minutes, where
the placed top's took well under one, and many ``GRT-0273`` lines show the
router dropping the clock nets' double spacing to make room. The two-round
probe of the 48 um clock tree database had not finished its first round
after 25 minutes, so we have no overflow figure for it.

.. list-table:: Figures by stage
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS, FF
     - Overflow
     - Note
   * - Placed, 36 um (``place_top_rework``)
     - +1.0 ps
     - (ideal clocks)
     - 22,017
     - placed report's route, ten rounds
   * - Placed, 45 um
     - +6.8 ps
     - not measured
     - 2,034
     - two rounds
   * - Clock tree, 45 um
     - -421.8 ps
     - -132.2 ps
     - 27,246
     - hold not yet repaired; two rounds
   * - Global route, 45 um
     - not reached
     - not reached
     - not cleared
     - stopped after 80 minutes
   * - Global route, 48 um, the lane's derating
     - not reached
     - not reached
     - not cleared
     - trial, stopped after 50 minutes

What failed or was not checked
------------------------------

- No global route without overflow, so no detailed route, fill, GDS, final
  database or picture of the top. The stages and ``make route-top`` are in
  place for them.
- The lanes are untimed at the top until their Liberty views exist, and the
  lane's GDS is merged only once ``final.gds`` of the lane is there.
- Port register skew, clock slew and the scan shift check were not run on
  the top. The ``ctrl_clk`` chain's run to the east edge misses setup.
- The bump array stands in the sign-off configuration, but no drop analysis
  has run on it, nor ``signoff run`` on the top.
- ``GRT-0229`` was not traced to its cause.

What we would try next: spread the x = 800 to 1,000 um hotspot, for
instance by keeping the completion queue off the ingress pins of lanes 3
and 7, build a shallower ``clk`` tree with the port registers on branches of
their own, and route the tree without double spacing. Each is to be judged
by the two-round probe on the clock tree database.

Why the router sees nothing over the lanes
------------------------------------------

A probe with a small top of two 60 x 40 um blocks, and then on a copy of
the placed top read through DEF with edited copies of the lane's abstract,
showed two rules of this global router. Neither run went to detailed
routing.

- An obstruction of a ``CLASS BLOCK`` macro blocks every gcell that it
  touches, whole. The free-track corridors are narrower than a gcell, so M6
  over a lane counts as solid however wide the corridors are. The same
  strips as obstructions of the top itself, or in a ``COVER`` macro, are
  counted track by track.
- The layer just above a block's highest obstructed layer loses about half
  its capacity over the block, and all of it when that layer is the top
  routing layer. That is why M7 over the lanes went with M6.

.. list-table:: Router resources on the placed top, 45 um spine, 25% derating
   :header-rows: 1

   * - Lane abstract
     - M6 original / derated
     - M7 original / derated
   * - As written now (M1 to M5 whole, M6 with corridors)
     - 1,784,483 / 1,201,580
     - 1,812,779 / 1,226,092
   * - M1 to M4 whole, M5 a 0.24 um band at the pin edge; M5 and the M6
       strips created as obstructions of the top over each lane
     - 4,065,378 / 2,680,729
     - 8,508,209 / 5,746,858
   * - No obstruction at all (reference)
     - 9,126,423 / 6,186,629
     - 8,508,209 / 5,746,858

The second layout gives M7 over the lanes back in full and M6 its free
tracks (about one third of the lanes' M6 plus the spine's). The lane's
abstract would then block less on its own, so the top must create the
lane's M5 and M6 shapes itself after its power grid and before global
placement. Whether the detailed router keeps off the blocked tracks that
way has not been run.

We took the second layout into the flow. The lane's abstract stage now
writes the abstract with M1 to M4 whole and the M5 band, and a file of the
other M5 and M6 shapes, which the top's power grid stage creates over each
lane (5,768 obstructions). ``make place-top`` ran through detailed
placement with it, and the same two-round probe of the placed top, with
nets over 1,000 pins left out, read 1,186 overflows against 2,034 with the
old abstract::

    M6         Horizontal    4065378       2680729          34.06%
    M7         Vertical      8508209       5746858          32.46%
    ...
    M2             1898834        827125           43.56%             3 /  0 / 187
    M4             1771525        831418           46.93%             3 /  0 / 380
    M6             2680729        494380           18.44%             4 /  0 / 619
    Total         15995503       2981621           18.64%            10 /  0 / 1186

The clock tree and global route stages had not run on this placement at
the time of writing.

