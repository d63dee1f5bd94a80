Lane: probes on its clock gates and on the channel of pair 1
=============================================================

Two probes ran on copies of the lane's databases in folders of their own,
from the scripts of commit 628bbc0 with one change each. Neither change is
in the flow yet, because each reruns the lane from its placement or tree
stage and the top after it.

Clock slew on two gated trees
-----------------------------

The lane's sign-off run after the ECO read 389.1 ps of clock slew at TT at
49 pins. Tracing them on the flow's extraction of that layout gave 31 on
the write buffer's gated tree, 2 on the ingress copy's, 8 on one register
leaf, 6 on one record-table leaf and 2 on register-tree branch nets. The
worst, ``u_staging/u_ingress.u_register.q[224]``, hangs straight on an
unbuffered branch net of the ingress copy's tree::

    [INFO CTS-0010]  Clock net "u_staging/u_ingress.gated_clk" has 256 sinks.
    [INFO CTS-0101]  Average sink wire length 64.12 um
    [INFO CTS-0102]  Path depth 2 - 3

Its 256 registers lie in the logic band and in the channels of pairs 0, 1
and 2, and the router took that net from channel 1 round through the logic
band to channels 0 and 2: 451.6 um of wire for 184.0 um of pin spread,
69.6 fF on one BUFx12. The tree builder's estimate (a straight M5 wire)
saw 55.4 ps at TT there.

The probe gave each clock gate a copy for its registers in every SRAM
column but its fullest, placed among them, and held the builder's
clustering of the gates to 30 um (``-macro_clustering_max_diameter``),
then ran the tree, global route and repair stages::

    branch, figure at global route            before             after
    ingress copy, worst slew SS / TT          528.3 / 514.8 ps   58.0 / 44.5 ps
    ingress copy, arrival against mean, SS    -72.2 to +108.3    -5.1 to +37.4 ps
    write buffer, worst slew SS / TT          178.7 / 173.9 ps   69.2 / 61.7 ps
    write buffer, pins over 60 ps at TT       33                 1
    clock pins over 60 ps at TT, whole lane   76                 28
    setup SS / hold FF after repair           +20.2 / +7.4 ps    +22.1 / +7.7 ps

Port register skew still failed on that probe's global-route parasitics
(32 registers at SS, worst 67.8 ps), now on two leaves of the register
tree whose branch net the router again took round, which the change does
not touch. Detailed route, the ECO and sign-off were not run.

Read selects in the channel of pair 1
-------------------------------------

After the ECO, 3,867 of the router's 4,038 violations lie in x 80 to 100
um, y 40 to 80 um, packed against bank 1's pin edge and through the read
data pins (shorts 1,563, end-of-line keep-out 1,143, metal spacing 532;
M3 1,837, M5 669, M4 530). Pair 1's channel carries 497 nets through its
mouth against 205 to 385 for the others, and uses 86.6% of M3 in its pin
band. Global placement put 225 of pair 1's 256 read selects under its
SRAMs, against 249 and 246 of 256 inside the channel for pairs 0 and 3,
and filled channel 1 with pair 0's write-data selects (49.8 um2), the
ingress copy's registers (31.3 um2) and the write buffer (34.0 um2).

The probe moved every cell on an SRAM's read data next to its pin after
global placement (1,024 cells) and legalised them, then ran the stages to
the second detailed-route iteration on four threads::

    figure                                   before       after
    read selects of pair 1 in its channel    31           253
    global route wirelength                  719,856 um   687,346 um
    setup SS / hold FF after repair          +20.2 / +7.4 ps   +22.8 / +8.0 ps
    router violations, iteration 0           41,890       33,286
    router violations, iteration 1           16,491       8,974
    of which in pair 1's channel             6,090        2,164
    logic band, x 75 to 175 um               9,036        5,397

What is left in the channel comes from write data (the ingress copy into
the write selects, ``cipher_data``, the write buffer) and the supplies.
Moving every write-data select to its channel's mouth instead gave
119,158 global-route overflow at first and was stopped, and moving every
cell out of channels whose banks it does not serve left a repair buffer
with no free site (``DPL-0036``). Iterations 2 to 4, fill, the ECO and
sign-off were not run on the probe.
