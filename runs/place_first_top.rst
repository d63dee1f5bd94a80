First placement of the top
==========================

The top went from its synthesized netlist (47,857 cells, 13,731 flops, 135
clock gates, the eight lanes as black boxes) to detailed placement with
``make place-top``, on four threads. Global placement took 9 minutes,
repair 26 s, detailed placement with setup repair 6 minutes and the report
with its global route about 20 minutes. Two earlier placements used
earlier netlists of the top (58,346 cells), and their findings are below. The lanes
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

    setup WNS                    -200.5 ps
    setup TNS                   -3782.8 ps
    failing endpoints               111
    hold WNS, ideal clock          13.2 ps
    cell area                    9524.0 um2
    LVT                           57841   93.4 %
    RVT                            2770    4.5 %
    SLVT                           1319    2.1 %
    excluded cells                    0

The utilization figure of the report (88.3 %) counts the lanes, so it says
little at this level.

The failing endpoints fall into three groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ps)
     - Cause
   * - ``scan_out`` ports
     - 16
     - -200.5
     - the output register sits by the lane it serves (``scan_out[5]``: 265 um from its pin on the east edge), and the wire to the pin takes 462 ps
   * - ``scan_in_stage`` registers
     - 23
     - -33.5
     - the input register sits by its lane (``scan_in[74]``: 605 um from the west edge), reached through six buffers
   * - Completion queue (``cpl_data``, sequence number, head)
     - 72
     - -41.9
     - the 64-entry read select from ``head``, about 30 gates deep and spread over the spine

The scan ports are timed in the functional mode against the default 472 ps
port budget, although the interface says that they carry no function while
``scan_en`` is low. That is a question for the constraints, not the
floorplan. The completion queue's read needs a narrower select or a
pipeline stage in the RTL.

On the earlier netlist all failing endpoints were in the dispatcher, from
its queued block counters through the fewest-queued lane pick into the lane
mask, 30 gates deep (-52.4 ps after repair). That path meets timing on this
netlist.

The route overflows at the east end of the spine, over lane column 2 and
the channel to column 3, where most of the top's area gathers. On the earlier netlist the
completion queue alone had 20,432 cells (3,365 um2), placed from x = 240 to
957 um with its centre at 817 um, beside the write manager (7,074 cells) and
the last two drain columns, and a global route of that placement overflowed
on 15,469 edges (22,150 in all, WNS -334 ps with its wire estimate).
On this netlist the route overflows on 12,333 edges (17,731 in all), 70 %
of it between x = 700 and 800 um, and with the route's wire estimate the
top misses by 723 ps (TNS -95.5 ns)::

    After global route
    overflow                      17731 (12333 edges)
    setup WNS                    -723.4 ps

A taller spine, or rows in the channels for the queue's storage, are the
next things to try.

An earlier top placement had 16,888 slew violations after repair. One tie
cell of the netlist drove hundreds of gates and scan outputs with a 24 ns
transition. The flow now gives each constant load its own tie cell (743 at
the top) before electrical repair, and connects the supplies of every cell
that repair adds.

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
