First placement of the lane
===========================

The lane went from its synthesized netlist (44,205 cells, 7,085 flops, 25
clock gates and eight ``fakeram_256x128``) to detailed placement with
``make place-lane``, on four threads, in six to eight minutes. Global
placement took 2 to 3 minutes, repair 16 s, detailed placement with setup
repair 17 s and the report with its global route about 4 minutes. The flow reads the approved cell views
and the committed functional SDC, so timing is at SS with 5 % OCV and 28 ps
of setup uncertainty. Clocks are ideal.

Floorplan
---------

The outline is derived from the netlist in the floorplan step. Flops are
counted at the size of their scan twin, which gives 6,202 um2 of cells and
11,236 um2 of SRAM, and the core is sized for 53 % of that.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 258.174 x 130.752 um (1.97:1)
   * - Core
     - 256.014 x 128.520 um, 476 rows, 1.08 um from the die edge
   * - SRAM row
     - flush with the core's north edge, 84.0 um high
   * - Logic band
     - 44.5 um high along the south (port) edge
   * - Pairs
     - banks 0 and 4, 1 and 5, 2 and 6, 3 and 7, west to east
   * - Channels
     - 12.0 um between the pin edges of each pair, keep-out 1.0 um
   * - Gaps between pairs
     - 24.7 um, no rows
   * - Pins
     - 1,019 on M5 along the south edge
   * - M6
     - 681 free tracks (every third), 28 pairs of one-track supply straps 4.608 um apart
   * - Taps
     - 815 taps and 2,848 end caps, 25 um apart

The outer pairs stand on the core's west and east edges. Bank p is mirrored
so that its pins face east into the channel, and bank p + 4 faces west.

The lane's M6 straps are one track wide, VDD and VSS on the two tracks
between a pair of free tracks, so that no strap covers a free track. pdngen
cannot draw them, because it keeps a via's enclosures inside the crossing
and the M5 end enclosure of VIA56 does not fit a 32 nm strap (``Violates minimum
enclosure rules: M5 (0.0190 0.0110) width 0.1200 - M6 (0.0110 0.0000) width
0.0320``). The power grid step draws them itself with two VIA56 cuts at
every M5 crossing and makes them the lane's supply pins. The free-track
blockages go in after pdngen, which otherwise found no room for any M6
strap and stopped with ``PDN-0179 Unable to repair all channels``.

Cause and fix
-------------

The first placed run used an earlier netlist of the same RTL (48,727
cells), pairs of neighbouring banks (0 and 1, 2 and 3 and so on), 11 um
channels and rows everywhere. It met setup at +11.1 ps, but a global route
of the placement overflowed on 7,993 edges, 98 % of them horizontal and all
over banks 3 and 4 and the gap between them. The placer had put many bank
registers on the back side of their SRAM, where nothing reaches the pins but
M6 across the macro: all 217 cells of bank 1, 176 of 203 of bank 6 and
nearly half of banks 3 and 4.

Three changes followed. Banks p and p + 4 now share a channel, since every
drain read selects between exactly these two words. The channels are 12 um
wide. The rows between the backs of neighbouring pairs are removed, so no
cell can sit where it can reach a channel only across an SRAM. Fences were
tried first and dropped. With the pairs pushed together in the middle of the
north edge and inclusive regions, the AES unit split between the open ends
of the SRAM row (global placement WNS -1,092 ps), and the detailed placer
failed to legalize 1,266 staging cells. With
exclusive regions global placement still left 42 foreign cells deep inside
a channel, and without routability-driven placement the route overflowed on
10,190 edges.

Each row below is a full run. The overflow counts are from 10 rerouting
iterations, except where noted.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist cells
     - WNS (ps)
     - TNS (ps)
     - Overflow (edges)
   * - Neighbouring banks paired, rows in the gaps
     - 48,727
     - +11.1
     - 0
     - 9,443 (7,993)
   * - Pairs p and p + 4, 12 um channels, rows in the gaps
     - 44,205
     - +44.6
     - 0
     - 2,332 (2,304)
   * - As above, fenced bank registers, no routability mode
     - 44,205
     - -0.7
     - -3.0
     - 32,146 (10,190), 3 iterations
   * - Pairs p and p + 4, 12 um channels, no rows in the gaps
     - 44,205
     - +37.8
     - 0
     - 377 (359)
   * - As above, a tie cell for each constant load
     - 44,205
     - +37.8
     - 0
     - 324 (305)

Result
------

From the report of the last run::

    setup WNS                      37.8 ps
    setup TNS                       0.0 ps
    hold WNS, ideal clock          10.9 ps
    cell area                    6331.7 um2
    utilization                    53.7 %
    LVT                           44985   99.1 %
    RVT                             408    0.9 %
    SLVT                              0    0.0 %
    excluded cells                    0
    overflow                        324 (305 edges)

The run also puts a tie cell at each constant load (79 of them). Synthesis
leaves one tie cell per constant, and on the top one of them drove hundreds
of gates and scan outputs with a 24 ns transition. The lane's figures barely
moved with this (324 against 377 overflow).

The early sign-off run on this placement passed (lock, taps on every row,
exceptions, constrained endpoints and the SDC), and the project's
floorplan check passed.

The closest endpoints are the banks' write-data and enable registers in the
channels, fed from the decrypt path and from the ingress beat registers at
the west end, with 38 to 54 ps to spare. The GHASH hash register follows
from 58 ps on (the digit multiply and reduction). No AES round register is
among the 40 worst endpoints.

Timing with the global route's wire estimate instead of the placement's is
much worse: WNS -305.5 ps, TNS -54.5 ns. The failing paths are the banks'
write-data paths. The write select, decoded from the decrypt's read pointer,
fans out over the whole lane to every bank's write mux, and the last gate
drives the long wire up into the channel::

    51   33.7   92.6  367.8  815.3 ^ u_staging/place5912/Y (BUFx6f_ASAP7_75t_L)
     1   34.8  457.8  140.4 1000.1 ^ u_staging/_08891_/Y (AO21x1_ASAP7_75t_L)
               576.0  129.4 1129.5 ^ u_staging/g_bank[3].u_data.u_register.q[51]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                   -305.5   slack (VIOLATED)

An earlier placement of the same floorplan showed the drain's half select
(``half_2``) in the same way, a BUFx5 with 86 loads taking 480 ps. Both are
selects broadcast over 220 um to 512 gates in all four channel mouths, on
routed nets that take thin layers around the crowded mouths, which the
placement estimate does not see. This is the staging path named among the
known risks. It needs repair on routed parasitics, and if that falls short,
a copy of each select register at each channel.

Floorplan check
---------------

The project's check holds the placed database and the flow's settings to
the floorplan and scan targets. It runs after ``make floorplan-lane`` and
``make place-lane``. We saw it fail once on a bad input, a copy of the
placed lane with bank 4 mirrored and ``clk`` moved to the north edge::

    FAIL pair 0 (banks 0 and 4): orientations MY and MY, pins facing the channel
    FAIL pair 0: channel -4.720 um within (10.0, 12.0)
    FAIL no cell within the 1.0 um keep-out of a macro (1638 found)
         clk not on the south edge
    FAIL pin sides (1 misplaced)
    4 failed

It also failed on the second run in the table, where 11,844 cells stood
between the backs of two pairs, and there on 8,158 supply pins that were on
no net. Buffers and tie cells added by repair had no supply connection until
the placement stages ran ``global_connect`` after each repair, which the
last run in the table does.

Not checked
-----------

Hold is not meaningful before the clock tree. Scan chains are not stitched
yet, so every SI is held on its own flop's QN and the chain lengths are not
judged. No routing, DRC or IR drop was run at this stage. The SRAM timing is
from its typical-only view with the 10 % derate.
