Top placed after the rework
===========================

The reworked top (``synth_top_rework``, then 36 chains a lane) was placed
with ``make place-top`` on four threads. The lanes come in as the lane's
abstract with no timing view, so paths into and out of a lane are not timed
here. Timing is at SS with the functional SDC (5% OCV, 28 ps of setup
uncertainty) and ideal clocks.

The first run stopped in global placement::

    [INFO GPL-0042] Number of overflowed tiles: 851001 (82.64%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Routability-driven placement counts every tile over a lane as congested,
because the abstract blocks M1 to M6 except the free M6 tracks, and it kept
inflating cells until it diverged. The top is now placed for timing alone,
and its congestion is judged by the global route in the placed report. Global
placement then takes about three minutes instead of nine.

The next run met the 5% target at -32.5 ps (four endpoints), but the scan
port registers had been swapped to scan flops with SI looped to QN, which
breaks every lane chain in shift mode. Their names carry escaped brackets in
the database (``scan_out_stage\[5\]$_DFF_P_``), which the swap's pattern did
not match. With the pattern fixed they stay plain flops. A step that moved
each of them to its pin after global placement made the port paths worse,
because the register's output inverter and the port buffer stayed where they
were and the net crossed the spine twice (-580.2 ps). That step was removed.

.. list-table:: ``make place-top``, placement parasitics
   :header-rows: 1

   * - Run
     - Setup WNS
     - TNS
     - Failing endpoints
     - Note
   * - ``place_first_top`` (netlist before the rework)
     - -200.5 ps
     - -3,782.8 ps
     - 111
     - completion queue head read and scan ports
   * - Routability-driven
     - none
     - none
     - none
     - diverged (GPL-0305)
   * - Timing-driven, port registers swapped by mistake
     - -32.5 ps
     - -88.6 ps
     - 4
     - scan function broken
   * - Port registers moved to their pins
     - -580.2 ps
     - -3,550.1 ps
     - 14
     - move removed
   * - Timing-driven, plain port registers
     - -213.3 ps
     - -836.5 ps
     - 7
     - all on scan port paths
   * - Scan port paths moved whole to the spine's ends (kept)
     - +1.0 ps
     - 0
     - 0
     - 1,634 cells moved

In the run before the last every failing endpoint was a scan port path. For example
``scan_out_stage[5]`` sits far from its pin and the port buffer drives 207 fF
of wire (483 ps). No lane-to-lane or functional path fails. Because the
lanes have no timing view, the placer sees only the short port side of
these registers and has no reason to keep them at the pins. After
global placement, every cell between a scan pin and its register (port
buffer, inverter and register) is now moved to the spine's end on the pin's
side, at the row nearest the pin, and detailed placement legalizes them.
That gave +1.0 ps with no failing endpoint. The long wire from each register
to its lane is still untimed until the top reads the lane's Liberty views.

Zero excluded cells and an SLVT share under 1% hold in every run. The
global route of the kept placement stopped with ``[ERROR GRT-0229]
Vertical edge usage exceeds the maximum allowed. ... usage=65535
limit=3400``, so its overflow was not measured. The first netlist's route
overflowed on 12,333 edges, mostly in the spine at x = 700 to 800 um where
the completion queue and write manager sit, so the spine's height and the
buses' layers are the next things to settle.
