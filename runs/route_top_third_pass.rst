Top third pass: the tree balanced to the lanes' mean, clocks on M6 and M7, lane drops inside the pins
===================================================================================================

The second pass (``route_top_trunk_45``) left hold at FF at -44.6 ps on
the lanes' drain outputs into the third drain column, shift-mode hold at
-59.8 ps on the lanes' scan outputs, 1,966 hold buffers in the spine, and
the registers under the east taps up to 80 ps late after global route.
This pass (``route_top_grid``, ``make route-top`` with the scripts of
e93b477) carries three changes, each judged before detailed route.

Causes and fixes
----------------

Balance target. The top balanced its registers to the latest rising clock
tree path of the lane's slow view (337.5 ps), while the lane's port budgets
count from its registers' mean arrival. The view gives the earliest path
too (190.1 ps), and the tree now takes their midpoint, 263.8 ps::

    [INFO FLW-0202] Lane clock insertion 263.8 ps, midway between 190.1 and 337.5 ps, from build/tlsrx_lane/views/tlsrx_lane_slow.lib.

Clock layers. Below the taps the tree builder's nets crossed the
completion queue on M4 to M7 and hopped layers there. A probe routed the
second pass's tree stage globally with the clock nets on M6 and M7, which
the spine's signals hardly use (M7 0.4% full): no overflow, registers
771.4 to 866.7 ps where they had been 830.8 to 953.9 ps, and hold before
repair -11.6 ps where it had been -45.0 ps (``probe_top_clock_m6``). The
tree is now estimated with M6's resistance.

Lane drops. The own IR check showed the last VDD drop of every lane 0.7 um
past its pins (``runs/ir_top_trace.rst``); the drops now stand 10.176 um
apart, all inside the pins.

Figures
-------

=================================  =====================  =====================
figure                             second pass            third pass
=================================  =====================  =====================
tree stage: registers (ps, SS)     833.6 to 869.8         775.0 to 816.5
tree stage: lane flops (ps, SS)    851.0                  814.2
global route: overflow             0                      0
global route: registers (ps, SS)   830.8 to 953.9         727.2 to 820.8
global route: lane pins (ps, SS)   499.1 to 529.5         499.0 to 522.4
before repair: setup / hold SS     -115.1 / -45.0 ps      -123.4 / -6.9 ps
before repair: hold FF             -59.9 ps               -29.0 ps
hold buffers after global route    1,966                  133
detailed route iterations          66,144 to 3,772        51,622 to 3,691
flow extraction: setup SS          -105.5 ps              -64.5 ps
flow extraction: hold SS / FF      -4.5 / -44.6 ps        -8.3 / -19.4 ps
=================================  =====================  =====================

Detailed routing took 1 h 31 min on eight threads (peak 9.0 GB). Of its
3,691 violations, 2,156 are M6 spacing between top wires on the free
tracks and the lanes' strips over the lanes, the same kind as before: the
32 nm design-rule width that b458ccd set on the strips did not reach the
router, which still took the 96 nm shapes' wide-metal spacing of 72 nm::

    violation type: Metal Spacing
    	srcs: obstruction:  obstruction:  net:net34829
    	bbox = (874.8050, 94.1120) - (875.0510, 94.1440) on Layer M6

The strips are now drawn as one 32 nm shape a lane track (4316c9a), not
yet routed. The other 1,535 lie in the spine, 1,438 of them east of
x = 800 um (M2, M3 and M4 end-of-line keep-outs, M2 shorts). The final
stage merged the lane GDS of the ECO round judged in
``signoff_lane_estimate``; the top's timing used the lane views of d6a40dd,
which keep the same abstract.

Sign-off in parts
-----------------

``signoff run --only`` with its own folders, with the lane views of
d6a40dd (``signoff_top_third``): setup -64.5 ps at SS on 55 endpoints
(``cpl_data[50]`` into ``event_verdict[2]``), output setup -34.5 ps on
``cpl_data[8]``, hold -6.2 ps at SS (``rst_n`` into the reset pipeline's
port flop) and -19.4 ps at FF on 35 endpoints, the same in shift mode
(-59.8 ps at SS on the second pass). 303 pins over the slew limit at SS
(240 on the second pass; worst ``wire25915/A`` at 552 ps, the scan link
over lane 6 that the slew fixes of 998b1b2 rebuild). 143 LVS shorts
(158). Structure, equivalence, crossings, placement, size, parasitics and
corners pass. The RTL comparison failed: it paired 13,459 registers where
it had paired 13,535 on the second pass, and called 34 of them different,
while equivalence to the same synthesized netlist passed on both layouts;
it is listed as a fault of the command. Port register skew reads 67.2 ps
at SS (75.5 ps on the second pass) and clock slew 88.8 ps at 45 pins, the
completion queue's result registers. The power and IR items stopped in the
first part because the lane's run was emptying its folder at the time, and
ran again on their own: power passes, and the IR item passes at 0.474% on
VDD and 0.967% on VSS, worst at the top's own cells at the spine's east
end. The own IR check reads 1.225% and 1.366% on the same layout
(``check_ir_top_third``), since it spreads each lane's current along its
straps. Flat timing gives setup -64.5 ps at SS, hold -19.4 ps at FF and
shift-mode hold -16.3 ps at FF (``flat_timing_top_third``).
