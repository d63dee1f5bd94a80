First clock tree and global route of the lane
==============================================

These runs took placed lanes through the stages after placement: the scan
enable tree, the clock tree with its SRAM branch, scan stitching, repair at
SS and FF, and global routing. The placement stages were changing at the same
time, so the runs used four placed databases in turn, each copied from
``build/tlsrx_lane/pnr/8_dplace.odb`` into a folder of its own and run with
``PNR_DIR`` pointing there, for example::

    LEVEL=tlsrx_lane NETLIST=build/tlsrx_lane/synth/1_synth.v \
      SDC_FILE=constraints/tlsrx_lane.sdc PNR_DIR=build/tlsrx_lane/route_dev6 \
      openroad -threads 4 -no_init -exit flow/scripts/cts.tcl

Timing is OpenSTA with placement or global-route parasitics, the committed
functional SDC, and the slow (SS) and fast (FF) corners loaded together. The
staging SRAM has a typical-only view, so every figure that involves it is an
estimate.

Scan chains and hold
--------------------

The first clock tree run stitched the chains before the tree, in 32 vertical
strips. Repair then needed 5,815 hold buffers for 2,993 endpoints, almost all
of them scan inputs. At the fast corner a flop's QN reaches the next SI in
about 40 ps, which covers the SI hold time and the 8 ps of uncertainty only
when both flops hang on the same clock leaf::

    same leaf: fail 0 ok 2934 ; cross leaf: fail 1681 ok 2415

In the strips 4,096 of the 7,030 links joined two leaves. The chains are now stitched
inside the clock tree stage, once the tree stands. Each chain takes whole
leaves west to east and visits them from the latest to the earliest, so a
link between leaves gains the skew instead of losing it. The chains still
hold 221 or 222 flops each, with about 28 mm of wire between flops in all.
The project's scan shift check passed on a netlist from this stage::

    SCAN_SHIFT PASS tlsrx_lane: every chain shifted a 287-cycle pattern; 32 chains, 7085 flops, longest 222

The chain order and inversions that the stage records agree with the check's
own trace on all 32 chains.

What was left after that were input ports into flops (the SDC's minimum input
delay of 0 counts from the registers' mean arrival, and a flop later than the
mean needs a buffer) and functional paths between leaves.

SRAM clock branch
-----------------

The SRAM clock pins come off the clock net before the tree is built and get
their own branch afterwards. The first branch hung one BUFx4 on a tree net for
each pair of SRAMs. Two SRAM clock pins load 50 fF, and that buffer alone took
123 ps. With a buffer for each SRAM, taps near the SRAMs were late leaf nets
and gave a lead of 32 to 52 ps, and 241 SRAM inputs needed hold repair at FF
(worst -20 ps, on ``wd_in``). Taps far away on the trunk gave 95 to 144 ps but
loaded the trunk, and every flop moved 28 ps later. The branch now has a
BUFx12 feed buffer for each pair, placed at the tree net that it taps, and a
BUFx8 at each SRAM clock pin. The tap is chosen in two passes, the second with
the feed's delay as measured in the first. On the last placement the eight
SRAMs were clocked 92 to 104 ps ahead of the flops' mean at SS, against a
target of 100 ps. One feed runs 218 um from its tap, which is long for a
clock wire, and its slew has not been measured.

Congestion
----------

Global routing of the second placement ended with 20,018 overflows, 15,793 of
them on M4, all horizontal::

    M4              606530        245861           40.54%             4 /  0 / 15793
    Total          2895482       1115202           38.52%            11 / 10 / 20018

Binned by 10 um, the overflow sat over the two middle pairs of SRAMs, from
the bottom of the SRAMs to the top of the core. The gaps between pairs face
the SRAMs' backs, where there are no pins. Cells placed there reach the
channels only across an SRAM, where M6 is the one horizontal layer and has
lost a third of its tracks. A trial that kept the gaps free of cells brought
the overflow down to 1,355, and the floorplan now removes the rows there.

On that floorplan the overflow that remained (1,266) was in the logic band
under the middle pairs, mostly M4 and M2. The lane is short of horizontal
tracks there, so the global router's derating was lowered on M2 and M4. The
same placement then ended ten iterations with 86, and thirty with 33, in five
cells of the grid at x 108 to 115 um and y 16 to 31 um, just under the gap
between the middle pairs. Thirty iterations took 20 minutes.

.. list-table:: Global route, three iterations unless noted, M2 to M6
   :header-rows: 1

   * - Placement
     - Layer adjustments M2, M3, M4, M5, M6
     - Overflow
     - M4
   * - Second, pairs side by side
     - 0.45, 0.30, 0.25, 0.20, 0.10
     - 20,018
     - 15,793
   * - Second
     - 0.10, 0.10, 0.10, 0.10, 0
     - 4,918
     - 3,318
   * - Third, banks paired across lines
     - 0.45, 0.30, 0.25, 0.20, 0.10
     - 7,156
     - 4,922
   * - Third, gaps kept free in a trial
     - 0.45, 0.30, 0.25, 0.20, 0.10
     - 1,355
     - 963
   * - Fourth, gaps without rows
     - 0.45, 0.30, 0.25, 0.20, 0.10
     - 1,266
     - 842
   * - Fourth
     - 0.30, 0.25, 0.15, 0.15, 0.05, ten iterations
     - 86
     - 19
   * - Fourth
     - 0.30, 0.25, 0.15, 0.15, 0.05, thirty iterations
     - 33
     - 20

Results
-------

.. list-table:: Clock tree stage, SS and FF together, placement parasitics
   :header-rows: 1

   * - Figure
     - Strips, first placement
     - Leaves, second placement
     - Leaves and feed buffers, fourth placement
   * - Flop clock arrival at SS (min, mean, max)
     - 
     - 293, 342, 387 ps
     - 307, 348, 384 ps
   * - SRAM lead over the flops' mean at SS
     - 
     - 72 to 104 ps
     - 92 to 104 ps
   * - Hold endpoints found by repair
     - 2,993
     - 460
     - 1,016
   * - Hold buffers
     - 5,815
     - 914
     - 2,345
   * - Setup WNS at SS after repair
     - +18.7 ps
     - +0.4 ps
     - +12.6 ps
   * - Hold WNS at FF after repair
     - +4.8 ps
     - +0.1 ps
     - +6.8 ps
   * - Design area with the SRAMs, utilization
     - 19,765 um2, 56 %
     - 
     - 18,039 um2, 55 %

The tree uses BUFx12 and BUFx8 in LVT, with 16 delay buffers that the builder
added to balance the gated branches. The clock gates' own clock pins arrive
about 170 ps before the flops, because the builder gives them a tree of their
own, so enable paths into the gates have that much less time. Repair met
setup at SS in every run, and the cells stayed at least 90 % LVT, the rest
RVT but for 0.1 % SLVT, all from the approved list.

Detailed route of the trial placement
-------------------------------------

The fourth placement did not reach detailed routing in time, so the later
stages were run on the trial placement with free gaps, from its global route
of three iterations (1,355 overflows) and without the repair that the global
route stage does. Its clock tree came from an earlier SRAM branch, which
clocked the SRAMs 67 to 140 ps ahead of the flops. Detailed routing took 60 minutes at four threads and about
20 GB, and ended clean::

    [INFO DRT-0199]   Number of violations = 15755.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Fill covered all 1,392,671 row sites. The final stage streamed the GDS with
the platform's layer map and the kit's cell layouts (the SRAM stays an empty
cell), extracted the layout and timed it at both corners::

    Final slow: setup WNS -71.3 ps, TNS -6166.3 ps, hold WNS -3.4 ps, TNS -5.2 ps
    Final fast: setup WNS 257.5 ps, TNS 0.0 ps, hold WNS -13.0 ps, TNS -2452.7 ps

That is the cost of skipping the repair at global route. The views came out
in 15 to 40 s a session: the three Liberty files each from its own corner
(clock to ``drn_valid`` 445 ps at SS and 269 ps at FF, for the smallest
load), the abstract with 681 free M6 tracks open, netlist, SPEF and SDC.

The ECO stage was then tried on that final database, with its own
extraction standing in for sign-off's. Repair touched 2,101 cells (1,957 of
them hold buffers) and 4,240 nets lost their wires. The router started from
4,938 violations and ended clean in 37 minutes for the whole stage. The final
stage on the result gave::

    Final slow: setup WNS -61.4 ps, TNS -216.1 ps, hold WNS 8.9 ps, TNS 0.0 ps
    Final fast: setup WNS 269.4 ps, TNS 0.0 ps, hold WNS -26.9 ps, TNS -52.9 ps

Repair had reached +10.3 ps of setup and +8.0 ps of hold on the parasitics
that it estimated for the new and moved nets, so the few paths left are ones
whose new wires came out longer than the estimate.

Figures for the run table
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Design area
   * - Fourth placement
     - global route, overflow left
     - +12.6 ps, placement parasitics
     - 0
     - +6.8 ps
     - 33 after 30 iterations
     - 
     - 18,039 um2
   * - Trial placement
     - final, extracted
     - -71.3 ps
     - -6,166 ps
     - -13.0 ps
     - 1,355 (guides)
     - 0
     - 18,181 um2
   * - Trial placement, ECO
     - final, extracted
     - -61.4 ps
     - -216 ps
     - -26.9 ps
     - 
     - 0
     - 18,327 um2

What failed
-----------

The global route stage first stopped on ``pin_access -bottom_routing_layer``,
which this OpenROAD no longer takes (DRT-0511). Fillers of one Vt stopped the
fill stage (DPL-0050, no fillers for RVTN), so every flavour's fillers are
listed. With overflow left after its 30 iterations, the global router goes on
to drop the clock nets' spacing rules one at a time and starts 30 iterations
again for each (GRT-0273). Two such runs were stopped, after 20 and 40
minutes, and the figures above come from runs that allowed the overflow and
took the spacing rules off first.

Not run
-------

The fourth placement, which is the flow as committed, did not get past
global routing, so the global route stage's repair and incremental routing,
and every stage after it, have not run on it. The detailed route, fill,
final, view and ECO stages ran only on the trial placement. The make targets
were checked with ``make -n`` only.
No sign-off run, clock-slew check or cell report check was made on any of
these databases, and the shift-mode SDC was not read (scan inputs' hold is
timed in the functional mode as well, and was repaired there).
