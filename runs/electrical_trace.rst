Slew over the limit at both levels: trace
=========================================

Sign-off's electrical item on the top's second pass counts 240 pins over
the 320 ps slew limit at SS (132 nets), and on the lane of the first ECO
round 37 pins (5 nets). We read sign-off's own database, SS extraction and
SDC for every one of them, in OpenROAD sessions of our own, and swapped
drivers in memory on those parasitics to measure what a change would give.
No flow stage was run, so every "after" figure below is an estimate or an
in-memory measurement, not a routed result.

Cause
-----

Most of these nets were buffered at global placement, at the tree stage or
at the repair after global route, on the flow's wire estimate, and the
routed wire is worse than that estimate in three ways. In the spine's east
end a routed net runs 1.13 to 1.77 times its bounding box (2.08 for the
scan link over lane 6). The extraction gives 0.20 to 0.24 fF/um where the
estimate takes 0.173 fF/um. Vias add about a third to the wire's
resistance. On the same pins sign-off's slew is a median 1.41 times the
global-route estimate (90th percentile 1.69). The flow's own final report
lists the same 240 pins (518.22 ps at ``wire25915/A``), so the miss was
visible before sign-off.

The ECO's ``repair_design`` does not mend them, because its own estimate
says these nets pass: run in memory on sign-off's extraction with
``eco.tcl``'s settings it adds 66 buffers at the top, leaves all 46
``scan_out`` port nets alone and puts one buffer over lane 6.

Classes at the top
------------------

======================================  ====  ====  =========  ================================================
class                                   nets  pins  worst ns   cause
======================================  ====  ====  =========  ================================================
lane scan link across lane 6            1     1     0.518      BUFx16f drives 266 um over the lane, 553 um routed
lane scan links through a south channel 5     5     0.397      buffered for stage flops that placement moved east
lane ``scan_out`` pin to first buffer   10    10    0.411      the lane's BUFx2 drives 36 to 42 fF against its SDC's 5 fF
repeater hop in the spine               14    14    0.397      repeaters 160 to 230 um apart
``scan_out`` port nets                  46    46    0.511      BUFx2 in the spine to pins spread along the east edge
drain column 2 bus                      25    29    0.426      long hops and small gates on detoured routes
drain line registers, scan links        19    43    0.396      SDFHx1 outputs, which repair may not size
completion queue fanout nets            8     86    0.373      65 to 75 loads on the scan enable tree and selects
scan input side                         4     6     0.384      weak drivers and 180 um hops
======================================  ====  ====  =========  ================================================

Lane: ``u_table/net4775`` (22 pins, 0.361 ns, BUFx10 with 42 loads on a
134 um route), ``ghash_blk_slot`` (11 pins, 0.340 ns, BUFx6f with 28 loads),
a ``scan_en`` net to bank 5's clock gate (1 pin, 0.333 ns, 54 loads) and two
BUFx3 nets of 200 um (0.356 and 0.341 ns).

Fixes, not yet run
------------------

======================================================  =========================================  ==============
change                                                  classes                                    worst after
======================================================  =========================================  ==============
scan pins packed next to the bus pins, port buffer in   ``scan_out`` port nets                     0.118 est.
the spine row nearest its pin
placement's buffers on a moved lane link removed, so    scan links across lanes and channels       0.12 to 0.13 est.
the resize stage buffers it along the spine; cells
moved off a lane only towards the spine
``repair_design -max_wire_length 120`` at the top       hops, lane pin nets, drain bus             0.306 est.
scan flops and small gates sizable by repair            registers, scan links, gates               0.225 measured
``set_max_fanout 32`` ahead of the top's repairs        fanout nets                                0.26 est.
a slew step in the ECO from the extraction: size        what is left at both levels                lane 0.279 to
drivers, midpoint repeaters on two-pin nets, split                                                 0.286 measured
high-fanout nets
======================================================  =========================================  ==============

The pin change reruns the top from its pins stage, and the wire length
limit adds about 1,900 buffers to the spine, whose effect on congestion
and on the completion queue's setup miss is not yet known.
