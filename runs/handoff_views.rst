Hand-off views of both levels
=============================

``make views`` now writes each level's hand-off for chip integration
(``mk/views.mk``, ``flow/scripts/handoff.tcl``). It ran on the lane after
its ECO's first round (``route_lane_read_selects``) and on the top's second
GDS (``route_top_trunk_45``). Both layouts were built before, so make was
told to take their keys, databases and the lane's Liberty as they were::

    make views -o build/tlsrx_lane/views/views.key -o build/tlsrx_top/pnr/final.key \
      -o build/tlsrx_lane/eco/final.odb -o build/tlsrx_top/pnr/final.odb \
      -o build/tlsrx_lane/views/tlsrx_lane_slow.lib ... -o build/tlsrx_lane/views/tlsrx_lane.lef

It took 21 min 27 s on two threads, one OpenROAD run for each view, and a
second ``make views`` had nothing to do. The check over each folder read
every view::

    HANDOFF PASS tlsrx_lane: 18 views in build/tlsrx_lane/handoff
    HANDOFF PASS tlsrx_top: 14 views in build/tlsrx_top/handoff
      ok   tlsrx_top.gds: 169 cells, outline 1079.568 x 322.400 um, 8 placements of tlsrx_lane with its layout; empty by design: fakeram_256x128
      ok   tlsrx_top.lef: 1079.568 x 322.4 um, 1866 signal pins and VDD VSS

Views
-----

The extraction of each corner is the flow's own (the kit's single rule
set), and it came out the same as the final stage's ``final.spef`` but for
the date line, at both levels. The constraints were written from the final
database after that extraction, and the timing read with them matched the
flow and sign-off::

    tlsrx_lane  Hand-off func slow: setup WNS -22.1 ps, TNS -43.7 ps, hold WNS 26.2 ps
    tlsrx_lane  Hand-off func fast: setup WNS 255.7 ps, hold WNS 5.2 ps
    tlsrx_top   Hand-off func slow: setup WNS -105.5 ps, TNS -1389.3 ps, hold WNS -4.5 ps
    tlsrx_top   Hand-off func fast: setup WNS 153.8 ps, hold WNS -44.6 ps, TNS -1763.1 ps
    tlsrx_top   Hand-off shift slow: hold WNS -59.8 ps, TNS -290.9 ps

``write_abstract_lef -bloat_occupied_layers`` blocked each layer of the top
only over the extent of its shapes, which left a 2.341 um strip along the
south edge open on every layer; the script widens every obstruction to the
whole outline.

The cell report passed at both levels::

    CELL_REPORT PASS tlsrx_lane: 51473 logic cells, SLVT 17 (0.03%, limit 28%), 0 excluded, 282240 physical-only, 8 macros
    CELL_REPORT PASS tlsrx_top: 66124 logic cells, SLVT 106 (0.16%, limit 28%), 0 excluded, 1575993 physical-only, 8 macros

The scan shift check on the top's hand-off netlist, with the lane's module
in it, passed in 6 min 54 s::

    python3 scripts/checks/scan_shift.py tlsrx_top build/tlsrx_top/handoff/tlsrx_top.v --out build/checks/scan_shift/tlsrx_top_handoff
    SCAN_SHIFT PASS tlsrx_top: every chain shifted a 287-cycle pattern; 360 chains, 77035 flops, longest 222

Its chain list gives 288 lane chains of at most 222 flops at the pins, the
``ctrl_clk`` chain (bit 288) of 55 and 71 ``clk`` chains of the top of at
most 204.

Clock arrival
-------------

Each corner's clock report takes the rising arrival midway between early
and late, as the port budgets count it. At SS, in ps from the level's clock
pin:

=========================================  ======  ======  ======
registers                                  min     mean    max
=========================================  ======  ======  ======
top, ``clk`` (13,756)                      753.7   831.8   907.7
top, ``ctrl_clk`` (55)                     768.7   777.5   785.2
top, ``rx_*`` port registers (1,106)       759.8   766.1   771.9
top, ``wr_*`` port registers (649)         823.3   844.7   855.1
top, ``cpl_*`` port registers (65)         838.6   870.9   907.3
lane clock pins in the top (8)             440.8   459.4   485.5
lane, ``clk`` (7,903)                      250.8   306.0   354.4
=========================================  ======  ======  ======

The lane's spread (103.7 ps at SS, 77.1 ps at FF) is the clock tree
check's. A lane copy's registers reach about 765 ps at SS (459.4 + 306.0),
66 ps ahead of the top's mean, 49 ps at TT and 39 ps at FF, against the
specification's 30 ps.

The written constraints name one reference register for each clock, the
one nearest the mean of all its registers: ``u_write_manager/gen_buffer[0].u_line.u_register.q[26]``
for ``clk`` (3,510 delay lines) and ``u_regs.write_word[5]`` for
``ctrl_clk`` (218). The specification words the budgets from the port
registers' mean, which at SS lies 65.7 ps earlier for ``rx_*`` and 39.1 ps
later for ``cpl_*``.

Bad inputs
----------

With the lane's database named where none exists, ``make views`` stopped at
its first view::

    make views ... LANE_HANDOFF_FROM=build/bad/missing/final LANE_HANDOFF=build/bad/lane_missing
    tlsrx_lane: hand-off tlsrx_lane.gds
    HANDOFF FAIL tlsrx_lane: build/bad/missing/final.gds is missing or empty, so tlsrx_lane.gds is not written
    make: *** [mk/views.mk:103: build/bad/lane_missing/tlsrx_lane.gds] Error 1

and with ``-k`` every view that reads the database failed on its own (the
netlist and GDS copies, the pins, each extraction with
``FLW-0300 No database at build/bad/missing/final.odb``, the cell report),
and the check never ran.

The check was run on a copy of the top's folder with four views spoiled:
the GDS with the lane as an empty cell (what the final stage writes when
the lane's layout is missing), the TT extraction cut after its header, the
netlist without the lane's module, and the functional SDC in place of the
shift one::

    FAIL tlsrx_top.gds: tlsrx_lane is an empty cell: the lane's layout was not merged
    FAIL tlsrx_top.v: no module tlsrx_lane: the lane must come with the top
    FAIL tlsrx_top_TT.spef: no *D_NET
    FAIL tlsrx_top_shift.sdc: scan_en held at 0, not 1 as the shift mode needs
    HANDOFF FAIL tlsrx_top: 4 of 14 views unusable in build/bad/top_damaged: ...

Not checked
-----------

No chip flow has read the views. The three SPEF files of a level carry the
same parasitics, since the kit has one rule set. The lane's abstract still
needs its file of shapes to block M5 and the M6 strips, and the SRAM is an
empty cell in both GDS files.
