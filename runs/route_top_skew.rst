Top clock tree with the lanes' timing views
==========================================

The lanes' Liberty views now exist (SS, TT and FF, one session each), so
the top's tree stage reads them. That changed three things at once: the
lanes' paths are timed, the lanes' clock insertion comes from the slow
view (386.5 ps, the largest rising ``max_clock_tree_path``, where the old
parser took the falling value of 414.0 ps), and the top had to be placed
again, since its netlist had been synthesized again after the completion
queue's assertion fix.

Legalisation
------------

The new placement stopped in detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire34402
    [ERROR DPL-0036] Detailed placement failed.

``wire34402`` is a long-wire buffer that electrical repair put 14 um inside
lane 7, out of the legaliser's reach. At the top, every legalisation now
first moves any cell that overlaps a lane (with its halo) just past the
lane's nearest edge inside the core (``flow/tlsrx_top/pnr.tcl``): 495 cells
at the detailed placement stage, 31 and 9 at the tree stage.

Scan data at the lanes' pins
----------------------------

With the views read, the worst setup path at the tree stage was a scan
link::

    Startpoint: scan_in_stage[287]$_DFF_P_
    Endpoint: gen_lane[7].u_lane (rising edge-triggered flip-flop clocked by clk)
      177.3  294.1  142.4  301.8 ^ _4848_/Y (INVx4_ASAP7_75t_L)
           6620.8 2196.6 2498.4 ^ gen_lane[7].u_lane/scan_in[35] (tlsrx_lane)
                                 -1652.1   slack (VIOLATED)

The scan ports stand on the west edge and the scan_out ports on the east
edge, so a link from a stage flop to lane 7's pins crosses the whole die
(1,070 um). Its scan flops keep a setup check on their scan input in
functional mode, but with scan_en held low that input carries nothing the
function uses. The functional SDC now sets false paths through the lanes'
``scan_in`` and ``scan_out`` pins, and shift mode still times them at the
tester's clock. The proof for the ``scan_in`` side is a check of its own,
``scripts/checks/scan_isolation.py`` (``make check-scan-isolation``): with
``scan_en`` tied low it propagates constants through the lane's routed
netlist and passes (36 scan inputs, 20 s); it fails on
``tests/cases/scan_isolation/leaky.v``. For the ``scan_out`` side the same
script, with ``--lane-outputs tlsrx_lane``, walks the top's synthesized
netlist: each of the 288 lane scan_out pins reaches only the D pin of one
``scan_out_stage`` flop, and that flop only ``scan_out`` ports (passes in
15 s; fails on ``tests/cases/scan_isolation/lane_out_leak.v``).

Skew trim
---------

The tree builder balances gated branches against free ones only coarsely.
The stage now adds delay buffers ahead of early leaf drivers (one a round
ahead of each driver whose registers arrive on average more than 8 ps
before a target) before it balances the lanes and ctrl_clk to the clk
registers' mean. Two targets were run::

    target                     delay buffers   clk registers at SS   hold endpoints   hold buffers   after repair (SS / FF)
    none (earlier placement)   0               768 to 985 ps         7,094            stopped        -
    75th percentile, 926 ps    540             897 to 1,019 ps       10,664           13,866         hold -116.5 / -104.5 ps
    98th percentile, 968 ps    1,635           922 to 1,084 ps       10,778           13,827         hold -150.9 / -120.1 ps

The trim did not cut the hold misses. The late registers sit behind
long-wire buffers that the tree builder's own net repair adds after the
tree (``RSZ-0047 Found 16 long wires``, 35 buffers), for example::

    53.3  564.2 ^ clkbuf_leaf_178_clk_regs/Y (BUFx8_ASAP7_75t_L)
    13.9  578.1 ^ max_length35026/Y (BUFx12f_ASAP7_75t_SL)
    45.4  623.4 ^ wire35025/Y (BUFx12f_ASAP7_75t_SL)
    27.1  650.5 ^ gen_column[3].u_ingress.beat_data_out[249]$_DFF_P_/CLK

Holding every clock net through the repair after scan stitching changed
nothing, which shows these buffers come from the tree builder. Most hold
misses are scan links between gated branches (2,203 endpoints in the
completion queue's entries, 277 in the receive entries, 55 into the
column copies at up to -120 ps at FF), and hold repair stops on them
(``RSZ-0064``).

Hold repair also cost setup. Without ``-allow_setup_violations`` it still
put buffers on the scan input ports' nets, and the worst setup slack at SS
went from -156.5 ps after setup repair to -624.1 ps, on the scan input
stages::

    275.9 1710.8 ^ scan_in[47] (in)
    250.0 1960.8 ^ hold40818/Y (BUFx2_ASAP7_75t_R)
    296.7 2257.5 ^ input551/Y (BUFx2_ASAP7_75t_L)

A probe built the tree without the builder's net repair
(``-repair_clock_nets`` left out) on the same placement: the trim's target,
the 98th percentile of the clk registers' arrivals, rose from 968 to
1,496 ps, so the long leaf nets need that repair, and the probe was
stopped. What is left to try: scan chains ordered by clock leaf as well as
by place, so that links stay inside one branch; leaf clusters that keep
far sinks off long nets, so that the builder's repair is not needed there;
and hold repair that keeps off the port nets.

Global route
------------

Global route and its repair are now two stages (``11_route`` and
``11_groute``), so that a repair can be tried again without routing anew.
On this tree, with 13,827 hold buffers and 1,635 trim buffers more in the
spine than the tree of 432503c, the router took 30 rounds and 1 h 54 min
and kept 26 overflows on 8 edges::

    M4             1981257        905238           45.69%             1 /  0 / 11
    M5             1827024        322936           17.68%             0 /  1 /  1
    M6             4065378        717136           17.64%             2 /  0 / 14
    Total         20545552       3540418           17.23%             3 /  1 / 26

Five of the edges are in the spine's east end (x 848 to 895 um, among the
completion queue's and drain 2's nets), two are on the free M6 tracks over
lane 7 and one is at the spine's west end. The stage stops on any overflow,
so ``make route-top-congested`` takes the database it saved on through
detailed route, fill and GDS in a folder of its own, without the repair
after global route, for a first look at the routed top and its sign-off.

The first iteration of that detailed route (eight threads, 37 minutes)
ended with 118,910 violations, against 41,890 for the lane's first
iteration. The session ended in its second iteration, so the top has no
routed database, GDS or sign-off run yet.
