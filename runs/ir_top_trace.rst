Top static IR drop: trace, a fault of the command, and two grid faults
=====================================================================

Sign-off's IR item on the top's second GDS (``signoff_top_second``) read
16.12% on VDD and 16.68% on VSS against the specification's 1.4%, with
every lane's own power (62.04 mW) counted in. We traced it from sign-off's
own files (``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv``).

Where the lanes' current enters
-------------------------------

The worst points are the lane instances themselves, while the top's own
cells beside them sit at 0.686 to 0.690 V::

    gen_lane\[4\].u_lane,VDD,M1,134.7840,71.2480,0.587187
    u_reset_pipe.gen_lane\[4\].reset_n$_DFF_P_,VDD,M1,131.8950,140.1300,0.685737

The solver takes a block's whole power at one node tied to the middle of
each shape of its supply pin. The lane's abstract has one M6 shape per
strap, 29 a rail, each 32 nm wide and 257 um long, so each strap takes
88.6 mA / 29 = 3.05 mA at its middle. The current file shows it arriving
along the strap from the two nearest top M7 drops::

    M6,131.1520,71.2480,M6,134.7840,71.2480,1.930e-03
    M6,134.7840,71.2480,M6,141.3920,71.2480,1.109e-03

At 0.38 ohm a square, 32 nm of M6 has 11.9 ohm/um, so 3.632 um and
6.608 um in parallel are 27.8 ohm, and 3.05 mA through them is 84 mV of
the 113 mV. In the lane each strap takes its current at its VIA56 cuts on
every M5 strap, 2.16 um apart: 3.05 mA over 257 um is 11.9 uA/um, and the
drop along the 10.2 um between two top drops is then about 2 mV. The item
was listed as a fault of the command (``tool:``), and the project's own IR
split check stands in for it.

The stand-in
------------

``make check-ir`` solves each rail of the top's final layout with its own
copy of the lane abstract, in which every strap is cut at its M5 crossings
into pins of their own (2,710 on VDD, 2,748 on VSS), each with an equal
share of the lane's power. It takes the instance power of sign-off's power
check, the bumps of the sign-off configuration and the kit's extraction
rules. A first probe that cut the straps into shapes of one pin read 0.77%
on VDD, because the solver's one node per pin then shorts the pieces
together; the check keeps them apart. Eleven bad cases fail as expected.

On the second GDS the check read 2.049% on VDD and 1.904% on VSS, which
showed two faults of our own:

- VDD, the lanes' east ends. The last VDD drop of every lane stood 0.7 um
  past the end of the lane's M6 pins (534.000 um against 533.304 um on
  lane 1), so the last 9.3 um of every VDD strap hung off the drop before
  it, 8.5 mV of the 14.3 mV. The drops now stand 10.176 um apart from
  1.852 um, 26 a rail and lane, all inside the pins with full seven-cut
  arrays (e93b477). The floorplan check now fails a lane pin end more than
  2 um from a drop: 232 pins on the old grid, none on the new.
- VSS, the east edge. The bump array started 10 um from the west and
  south edges, so the VSS column nearest the east edge stood 44.6 um in
  and fed M9 48 um from the edge. Centred on the die (bba5e61), the same
  layout reads 1.376% on VSS at lane 3's far corner and 1.247% at the top's
  own cells (was 1.904% and 1.572%).

==========================  ============  ============  ===============
figure                      VDD           VSS           run
==========================  ============  ============  ===============
sign-off's item             16.12%        16.68%        signoff_top_second
own check, second GDS       2.049%        1.904%        make check-ir
bumps centred, same layout  2.17%         1.376%        check script, probe
==========================  ============  ============  ===============

The VDD figure with the bumps centred still carries the lane drop fault;
the first layout with the new grid is ``route_top_grid``, on which the
check has not yet run. The lane's own drop (0.376%) adds to the top's in
the split.

Third GDS
---------

On ``route_top_grid`` (drops inside the pins, bumps centred) the own check
reads 1.225% on VDD and 1.366% on VSS, and the split passes at 1.741% of
2% (``check_ir_top_third``). Sign-off's own item now passes too, at 0.474%
and 0.967%, worst at the top's own cells at the spine's east end
(``signoff_top_third``), so its row is gone from the pending list. Its
model has not changed: the middle of each lane strap now lies near a top
drop, and its figure stays below the own check's, which is the one the
split holds.
