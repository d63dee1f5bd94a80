Top clock trunk with taps
=========================

The tree stage of ``scan_order_top`` left the top's registers between
921.6 and 1,083.9 ps at SS, and the lanes' clock pins were delayed to
598 ps so that their flops (386.5 ps further in) would meet them. With
the 5% derate on about 970 ps of clock path that the registers do not
share, about 6,400 endpoints missed hold before repair, and hold repair
added 9,362 buffers, some on the scan input ports' nets, which took setup
at the scan input stages to -623.0 ps.

Cause
-----

Reading that tree stage's database showed where the depth came from.
The builder had made a register tree twelve buffers deep for 6,514
sinks, eleven of them a row of delay buffers ahead of its root
(``delaybuf_*_clk``, about 270 ps), to balance the register tree against
its own tree of the 135 clock gates. Its net repair had put SLVT buffers
(``wire35014``, BUFx16f) on the port net. The lanes' own branch was one
buffer driving four pins over about 500 um::

    lane_clock_root/Y   94.9 fF   322 ps slew at lane_clock_west/A
    gen_lane[0].u_lane/clk        446.7 ps slew

Fix
---

``top_cts.tcl`` now places its own trunk on the spine's middle row: a
root at the die's middle, a repeater and a buffer at each half's middle,
then quarters and eight taps. Each pair of lane clock pins (north and
south) hangs on a buffer of its own on the half's net, and the
registers' path leaves the half through a second buffer, so lanes and
registers share the trunk down to the halves. Every register and clock
gate is moved to its nearest tap, and the builder runs only below the
taps and on the 135 gated nets (``-clk_nets``), with BUFx12 leaves and
without level balancing or its net repair. A branch trim adds one shared
delay stage ahead of an early tap or its first branches before the leaf
trim, each half's registers are brought to its lanes' flop arrival by
delay stages ahead of the half's register buffer, and ``ctrl_clk`` gets a
repeater run to its 55 flops at the west end and delay stages at its
port. Hold repair keeps off the input port nets (held while it runs), and
may take 3,000 iterations: at 1,000 it stopped with 255 endpoints left,
most of them scan and receive inputs with about 300 ps of setup slack.

Result
------

All figures come from the tree stage on the placed top of ``scan_order_top``
with the lane views of 3b6f7b5, on placement parasitics with M5
resistance on the clock wires, before global route::

    figure (SS unless noted)                before              after
    clk registers, min / mean / max         921.6 / 969.9 / 1,083.9   803.8 / 818.0 / 836.2 ps
    ctrl_clk registers, mean                980.2 ps            811.0 ps
    lane clock pins                         598.2 to 599.7 ps   435.4 to 436.8 ps
    lane flops (pins plus 386.5 ps)         985.5 ps            822.6 ps
    delay cells (trims and stages)          1,635 + 23          641 + 19
    hold endpoints before repair, SS / FF   about 6,400         1,503 / 1,520
    hold buffers                            9,362               3,723
    after repair, setup SS / FF             -623.0 / -          -105.9 / +121.2 ps
    after repair, hold SS / FF              -153.1 / -121.0     +1.8 / +2.0 ps
    worst register clock pin slew, TT       -                   56.2 ps

Every top register lies within 18 ps of its clock's mean at SS, TT and
FF. The lanes are balanced at SS only: their own tree scales differently
from the top's trunk, so lane flops come 31 ps after the top's registers
at TT and 45 ps after them at FF. The setup misses left at SS are lane
input pins (``ing_valid`` of lanes 3 and 7, and ``rst_n``, which one
INVx8 drove to all eight lanes with about 1.7 ns of slew), and the lanes'
``scan_in`` nets reached 6.6 ns of slew. The lanes' timing views give
their input pins no slew limit, so repair never saw those nets. Both top
SDCs now set the cells' 320 ps on the whole design, and the reset
pipeline now keeps one flop for each lane (commit 89a6002).

With the new netlist and SDC
----------------------------

The same stage ran from the floorplan on the synthesized netlist of
89a6002 (one flop a reset copy) with the SDCs of 178452e (the slew limit)
and the lane views of 3b6f7b5, on the 45 um spine, in a folder of its own::

    [INFO FLW-0215] clk before the trims: registers 633.0 to 748.8 ps, mean 703.9
    [INFO FLW-0214] clk skew trim: 705 delay buffers, target 745.3 ps, registers now 731.7 to 831.9 ps, mean 752.4
    [INFO FLW-0211] clk register clock arrival at the slow corner: min 811.2, mean 831.6, max 911.6 ps
    [INFO FLW-0212] Lane clk pins at the slow corner: min 435.8, max 438.7 ps, lane flops at about 823.5 ps
    [INFO RSZ-0032] Inserted 5359 hold buffers.
    [INFO FLW-0101] CTS slow: setup WNS 19.3 ps, TNS 0.0 ps, hold WNS -8.2 ps, TNS -97.7 ps
    [INFO FLW-0101] CTS fast: setup WNS 202.4 ps, TNS 0.0 ps, hold WNS -25.7 ps, TNS -1866.5 ps

The slew limit buffered the lanes' reset and scan nets, and setup now
passes at the tree stage. The registers spread over 100 ps, against 32 ps
on the old netlist, because the leaf trim left a branch at 831.9 ps
against its 745.3 ps target; that branch was not traced. Hold repair took
5,359 buffers and stopped 8.2 ps short at SS and 25.7 ps at FF, which the
repair after global route is to mend.

Not run: global and detailed route of this tree, sign-off on it, and a
tree stage with the 48 um spine and the new lane views together.
