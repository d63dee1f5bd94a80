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

A strip crossed a leaf about every second flop. The chains are now stitched
inside the clock tree stage, once the tree stands. Each chain takes whole
leaves west to east and visits them from the latest to the earliest, so a
link between leaves gains the skew instead of losing it. The chains still
hold 221 or 222 flops each, and their links add about 28 mm of wire against
17 mm for the strips. The project's scan shift check passed on a netlist
from this stage::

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
123 ps. With a buffer for each SRAM, taps chosen near the SRAMs were all late
leaf nets and gave a lead of 0 to 30 ps, so 241 SRAM inputs broke hold at FF
(worst -20 ps, on ``wd_in``). Taps far away on the trunk gave 95 to 144 ps but
loaded the trunk, and every flop moved 28 ps later. The branch now has a
BUFx12 feed buffer for each pair, placed at the tree net that it taps, and a
BUFx8 at each SRAM clock pin. The tap is chosen in two passes, the second with
the feed's delay as measured in the first. On the last placement the eight
SRAMs were clocked 92 to 104 ps ahead of the flops' mean at SS, against a
target of 100 ps, and no SRAM input was left among the hold misses.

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
same placement then ended ten iterations with 86.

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

Results
-------

.. list-table:: Clock tree stage, SS and FF together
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
   * - Hold endpoints before repair (FF, under 8 ps)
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

What failed
-----------

The global route stage first stopped on ``pin_access -bottom_routing_layer``,
which this OpenROAD no longer takes (DRT-0511). Fillers of one Vt stopped the
fill stage (DPL-0050, no fillers for RVTN), so every flavour's fillers are
listed. With overflow left after its 30 iterations, the global router goes on
to drop the clock nets' spacing rules one at a time and starts 30 iterations
again for each. One such run was stopped after 40 minutes.

Not run
-------
