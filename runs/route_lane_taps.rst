Lane global route: SRAM feeds retapped, repair in phases
=======================================================

The lane with the channel registers (``place_lane_channels``) stopped in its
global route stage. The route itself had been fine: 0 overflows after the
router's extra iterations, in about 7 minutes. What never ended was the
repair that followed, with setup and hold in one ``repair_timing`` call,
which spent its 50 minutes on one endpoint::

    790 |  0 |  842 | 0 | +0.8% | -9.010 | -1846.751 | u_staging/g_bank[3].u_sram/u_ram/wd_in[58]
    800 |  0 |  862 | 0 | +0.8% | -9.010 | -1757.390 | u_staging/g_bank[3].u_sram/u_ram/wd_in[58]

Timed before repair, the global route gave -310.0 ps of setup at SS and
-222.4 ps of hold at FF (TNS -58.1 ns). We saved the routed database of that
run and took the repair apart on it, since the guides come back with the
database and ``estimate_parasitics -global_routing`` then gives the same
figures in a new session.

Cause
-----

Setup was long unbuffered nets, mostly write data to the channel registers
(one AO21 input took 836 ps of wire). ``repair_design`` buffers them, and
setup repair alone then took 7 s to reach +15.3 ps.

Hold was the clock. Grouped by register, the arrivals with global-route
wires moved by 10 to 20 ps against the placement estimate, with three
exceptions::

    group                          placement mean   global route mean (max)
    u_staging/g_bank*.u_sram clk       258.0           350.6 (377.9)
    u_staging/u_buffer                 369.1           547.3 (654.4)
    u_staging/u_ingress                329.9           387.1 (487.2)

The SRAM feeds and a few gated-clock nets that join two channels are routed
down to the logic band and back up, up to four times their half-perimeter
(``u_staging/delaynet_9_clk``: 72 um apart, 337 um of guides). The SRAMs
then led the flops by 20 to 40 ps instead of 100, and 764 SRAM write-data
inputs missed the macro's 50 ps of hold by up to 89 ps.

Fix
---

The SRAM branch code moved to ``sram_clock.tcl``. The clock tree stage uses
it as before, and a new stage after global routing chooses each feed's tap
again on global-route parasitics, in two passes with incremental routing.
Repair then runs in a session of its own, because in the same session every
later repair stopped with ``EST-0104 inconsistent parasitics state``. It
goes electrical repair, setup, hold, setup again. A tap below a clock gate
is now refused: the old search did not check, although it never chose one.

.. list-table:: Global route and repair, SS setup and FF hold
   :header-rows: 1

   * - Step
     - Earlier clock tree (trial)
     - ``make route-lane`` at 583facd
   * - Global route, before repair
     - -310.0 ps, -222.4 ps
     - -323.7 ps, -240.2 ps
   * - SRAM taps, lead over the flops' mean
     - 95 to 110 ps
     - 97 to 107 ps
   * - After electrical repair
     - -44.0 ps, -40.4 ps
     - -47.0 ps, -89.2 ps
   * - After setup repair
     - +12.2 ps, -40.4 ps
     - +12.2 ps, -89.2 ps
   * - Hold endpoints, hold buffers
     - 760, 989
     - 844, 731
   * - After hold repair
     - +12.2 ps, +0.4 ps
     - +12.2 ps, -0.1 ps
   * - Stage time, taps and repair
     - about 7 minutes
     - 44 s and 351 s

The hold margin of 8 ps was not reached: the last FF figure is -0.1 ps. The
design area after repair is 18,577 um2 (55% with the SRAMs).

Not fixed
---------

The write buffer's and the ingress copy's gated trees still arrive 180 and
60 ps late on average with global-route wires, because their flops sit in
two channels and the nets between them take the same detour. Repair covers
them with hold buffers and setup margin, but the lane's register skew at SS
is about 370 ps with these wires, far over the specification's 60 ps. The
tree builder's clusters would have to stay inside one channel, or the flops
of one gate inside one channel, to cure it. Why the router avoids M6 over
the SRAMs for these nets, although M6 there is lightly used, was not found.

Own checks on the repaired database
-----------------------------------

A netlist written from ``11_repair.odb`` of ``make route-lane`` passed the
scan shift check, and the cell report on the database passed::

    SCAN_SHIFT PASS tlsrx_lane: every chain shifted a 285-cycle pattern; 36 chains, 7903 flops, longest 220
    CELL_REPORT PASS tlsrx_lane: 52033 logic cells, SLVT 27 (0.05%, limit 28%), 0 excluded, 3719 physical-only, 8 macros

Detailed route
--------------

The detailed route of the same database, on four threads, was far harder
than the trial placement's (15,755 violations after the first iteration)::

    [INFO DRT-0199]   Number of violations = 51429.
    [INFO DRT-0199]   Number of violations = 27856.
    [INFO DRT-0199]   Number of violations = 25222.

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing      100    445      0   2486      0    675      0    207      0     52
    Short                0   1176    152   5635     47   1214     39   1258     14     48
    eolKeepOut           0   2214      0   2374      0   2463      0    702      0     72

The next two iterations ended at 17,789 and 16,437. Each iteration took 30
to 40 minutes. The report of the
sixth iteration (15,832 violations) puts 15,560 of them between x = 80 and
100 um above the logic band, that is in the channel of pair 1 (banks 1 and
5), mostly M3 shorts along the pin edge of bank 1 at x = 88.4 um::

    violation type: Short
        srcs: net:u_staging/g_bank\[1\].data_q\[13\] net:u_staging/read_data\[234\]
        bbox = (88.3800, 78.3310) - (88.3980, 78.3680) on Layer M3

    nets most often named: g_channel[*].u_read.d 1,803, VSS 1,015, VDD 916,
    read_data 607, cipher_data 559, g_bank[*].data_q 545

That channel also holds most of the write buffer's flops, and its M2 and M3
guides were the densest of the four channels (2,000 to 2,400 M2 guides in
each 10 um bin, against 1,600 to 1,900 in the channel of pair 2). The other
channels and the logic band route. The next step is to keep the write
buffer and the ingress copy out of that channel, or to spread them over the
four, before widening anything.

We tried 20 um channels in place of 12 (the gaps between pairs shrink from
24.7 to 14 um) in a trial checkout, through the same stages. Global route
again had 0 overflow, and before repair it read -196.4 ps of setup at SS and
-143.6 ps of hold at FF against -323.7 and -240.2 ps. After repair it gave
+10.8 ps and +7.8 ps with 845 hold buffers. Its detailed route, on eight
threads, ended the first iteration with 46,468 violations against 51,429, so
the channels' width is not what makes the route hard. We stopped it in the
second iteration because two detailed routes together left 5 GB of the
machine's 47 GB free. The floorplan keeps its 12 um channels.
