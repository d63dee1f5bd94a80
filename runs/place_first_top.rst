First placement of the top
==========================

The top went from its synthesized netlist (58,346 cells, 14,597 flops, 199
clock gates, the eight lanes as black boxes) to detailed placement with
``make place-top``, on four threads. Global placement took 8 minutes,
repair 24 s, detailed placement with setup repair 6 minutes and the report
with its global route about 20 minutes. The lanes
come in as the lane's abstract, written from its power grid stage by
``make abstract-lane``, and have no timing view yet, so paths into and out
of a lane are not timed here. Timing is at SS with the committed functional
SDC (5 % OCV, 28 ps of setup uncertainty) and ideal clocks.

Floorplan
---------

The outline follows from the lane's abstract (258.174 x 130.752 um) and
three parameters: 10.8 um channels, a 36 um spine and edge margins of
5.184 um (west and east) and 4.32 um (north and south).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 1075.518 x 306.144 um (3.51:1)
   * - Lane columns
     - x = 5.184, 274.176, 543.168 and 812.160 um
   * - North row, lanes 0 to 3
     - y = 171.072 um, unmirrored
   * - South row, lanes 4 to 7
     - y = 4.320 um, mirrored about the x axis
   * - Channels
     - 10.818 um
   * - Spine
     - 36.0 um, y = 135.072 to 171.072 um
   * - Pins
     - 1,802, of which ``rx_*``, ``axil_*`` and ``ctrl_rst_n`` west and ``wr_*`` and ``cpl_*`` east, each centred on the spine on alternate M4 and M6 tracks
   * - Clock and reset pins
     - ``clk``, ``ctrl_clk`` and ``rst_n`` on M5, north edge, in the channel between lanes 1 and 2
   * - Scan pins
     - ``scan_en`` and ``scan_in`` west, ``scan_out`` east, on M4 above and below the buses
   * - Taps
     - 2,667 taps and 6,112 end caps in the spine and channels

The column pitch is a whole number of M5 pitches, so that every lane's pins
land on the top's M5 tracks. The south row's bottom edge lies half an M6
pitch off the M6 grid and the north row's on it, so the free tracks of both
rows are on the top's M6 tracks.

The grid is an M8 and M9 mesh (1.6 um straps, 12.8 um pitch, M9 as the
supply pins). The spine and channels have M1 and M2 rails and M5 straps,
joined to M8 by stacked vias, so M6 and M7 stay free for the buses there.
Over each lane, M7 straps (0.544 um, 10.24 um pitch) join M8 to the lane's
M6 supply pins, with seven V6 cuts at a 78 nm pitch at each crossing.

Result
------

From the report::

    setup WNS                     -52.4 ps
    setup TNS                    -459.4 ps
    failing endpoints                10
    hold WNS, ideal clock          12.7 ps
    cell area                   10221.6 um2
    LVT                           62087   94.3 %
    RVT                            2998    4.6 %
    SLVT                            753    1.1 %
    excluded cells                    0

    After global route
    overflow                      22150 (15469 edges)
    setup WNS                    -334.4 ps
    setup TNS                  -82890.6 ps

The utilization figure of the report (88.5 %) counts the lanes, so it says
little at this level.

All ten failing endpoints are in the dispatcher. They run from its queued
block counters through the fewest-queued lane pick (``u_fewest_queued``)
into the lane mask, 30 gates deep in one cycle. Global placement left the
worst at -319 ps, and setup repair brought it to -52 ps, largely by swapping
cells to SLVT (753 at the end). Placement cannot close the rest; the pick
needs a pipeline stage or a narrower compare in the RTL.

The route overflows at the east end of the spine, above lane columns 2 and
3 (x = 650 to 850 um). Most of the top's area gathers there: the completion
queue alone has 20,432 cells (3,365 um2), placed from x = 240 to 957 um
with its centre at 817 um, beside the write manager (7,074 cells) and the
last two drain columns. In a 36 um spine that region is far denser than the
west end. With the global route's wire estimate the top misses by 334 ps
and on many more endpoints (TNS -82.9 ns). A taller spine,
or rows in the channels for queue storage, are the next things to try.

An earlier top placement had 16,888 slew violations after repair. One tie
cell of the netlist drove hundreds of gates and scan outputs with a 24 ns
transition. The flow now gives each constant load its own tie cell (799 at
the top) before electrical repair.

Not checked
-----------

The lanes have no timing view, so the top's paths to and from lane pins are
unconstrained here. Scan chains are not stitched, hold is not meaningful
before the clock tree, and no routing, DRC or IR drop was run.

The project's floorplan check passed on the placed top. Besides the outline,
rows, channels, spine and pin sides, it checks at this level that the lane
abstract leaves every free M6 track open and that each copy's free tracks,
mirrored or not, fall on the top's M6 tracks. It failed on a copy of the
floorplan with lane 5 moved up by 16 nm::

    FAIL no cell within the 1.0 um keep-out of a macro (11 found)
    FAIL every lane's free tracks on the top's M6 tracks (681 off)
    2 failed
