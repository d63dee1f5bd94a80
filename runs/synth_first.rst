First synthesis of the lane and the top
=======================================

Both levels were synthesized with ORFS (Yosys 0.69 with the slang front end)
on the approved cell views, at the slow corner (SS, 0.63 V, 100 C), with
``GHASH_DIGIT`` = 32. The commands were ``make cells``, ``make synth-lane``
and ``make synth-top``, at four threads. The lane takes about a minute and
the top about 50 s, most of it in ABC. Two lane runs on the same RTL gave
identical netlists.

Timing figures below come from OpenSTA on the synthesized netlist with ideal
clocks and no wires, at SS with the committed functional SDC. They rank paths
and show gross misses but are estimates, and the staging SRAM has a
typical-only view.

Cell list
---------

``make cells`` reads the kit's LEF, NLDM Liberty and transistor netlists for
LVT, RVT and SLVT (212 cells each) and writes the approved views under
``build/cells``. A cell can fall under more than one rule.

.. list-table::
   :header-rows: 1

   * - Rule
     - Cells removed
   * - Fractional drive
     - 207
   * - Compound gate with 3 or more devices in series
     - 177
   * - SLVT sequential or clock cell
     - 43
   * - Removed in all
     - 331
   * - Approved (114 LVT, 114 RVT, 77 SLVT)
     - 305

The series count is traced in each cell's netlist from a rail to the first
stage output, and for the AO, OA, AOI and OAI families it must agree with the
count that the cell's name implies. We checked that this check fails on a
bad netlist. A copy of the LVT netlist with one more NMOS in series in
``AO22x1`` stopped the script before it wrote anything::

    make_cell_list: AO22x1_ASAP7_75t_L: 3 devices in series in its netlist, 2 expected from its name

After the rules the largest NAND and NOR have three inputs (the four- and
five-input ones are all fractional), the full and half adders are gone, and
the only compound gates left are AO21, AO22, OA21, OA22, AOI21x1, AOI22x1,
OAI21x1, OAI22x1 and the majority gates MAJx2 and MAJx3. The kit's adder map
uses FAx1 and HAxp5, so ``ADDER_MAP_FILE`` is empty. The count of a netlist's
cells against the list (``flow/synth/count_cells.py``) was also seen to fail,
on a copy of the lane netlist with one ``AOI211xp5_ASAP7_75t_L`` in it.

Vt at mapping
-------------

The first lane run offered ABC all three flavours, as the platform does with
``ASAP7_USE_VT = LVT RVT SLVT``. ABC picks among cells of equal area and
chose SLVT for 38 % of the cells, above the 28 % cap, and RVT, which is
slow at 0.63 V, for almost half. A run with LVT and RVT only had the same
cells but a worst path 140 ps longer. Synthesis now maps
to LVT alone (RVT and SLVT are on its dont-use list), and the three flavours
stay in the views for repair after placement.

.. list-table:: Lane, same RTL
   :header-rows: 1

   * - Mapping
     - Cells
     - LVT / RVT / SLVT
     - Worst setup path
   * - LVT, RVT and SLVT
     - 58,042
     - 17 / 45 / 38 %
     - 705 ps
   * - LVT and RVT
     - 57,037
     - 49 / 51 / 0 %
     - 849 ps
   * - LVT only (kept)
     - 57,298
     - 100 / 0 / 0 %
     - 805 ps

ABC's delay target (943.3 ps from the SDC, or 780 ps) gave the same netlist
with LVT alone, so the flow takes it from the SDC.

Hierarchy
---------

Both levels keep every module of more than 1,000 gate equivalents
(``SYNTH_HIERARCHICAL``), so the units' cells keep their instance paths and
placement can group them by unit. Flat synthesis of the same RTL was smaller
and faster at this stage. Most of the difference is inverters at module
ports, since every flop has only QN.

.. list-table::
   :header-rows: 1

   * - Level, synthesis
     - Cells
     - Inverters
     - Worst setup slack
   * - Lane, hierarchical (kept)
     - 44,205
     - 5,892
     - 123 ps
   * - Lane, flat
     - 40,368
     - 2,977
     - 185 ps
   * - Top, hierarchical (kept), earlier RTL
     - 58,346
     - 5,924
     - -493 ps
   * - Top, flat, earlier RTL
     - 55,599
     - 5,342
     - -397 ps

Flat synthesis also merged 22 flops in the lane and 13 in the top that have
equal inputs. Either way Yosys merges equal flops inside a module, and the
reset pipeline's copies for the two halves of the spine and for each column
already come out as one flop. A canonicalize hook
(``flow/synth/keep_registers.tcl``) now carries a ``(* keep *)`` on a
register's variable onto its flop, so copies marked that way in the RTL
stay apart. The RTL marks none yet.

Lane
----

The RTL was still changing during the day, and the lane shrank from 58,000
to 44,000 cells between runs. The last run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Synthesis
   * - Standard cells
     - 26,000
     - 44,205
   * - Flops
     - 6,300
     - 7,085
   * - Other cells
     - 20,000
     - 37,120
   * - Logic cells without buffers (inverters and ties included)
     - 
     - 34,039
   * - Buffers
     - 
     - 3,056
   * - Clock gates
     - 
     - 25
   * - Cell area, flops as scan flops
     - 4,900 um2
     - about 6,200 um2
   * - Lane area at 53 % utilization, with 11,236 um2 of SRAM
     - 30,400 um2
     - about 32,900 um2 (257 x 128 um)

The lane is 1.7 times the plan's cell count, and well inside the
specification's limit (1.5 times 52,000). By unit, AES with its key
expansion is 10,100 cells, GHASH 8,900 (half of it the multiplier), staging
7,000, the record table 4,900, drain 4,400, record control 4,300, decrypt
2,700 and ingress 1,900. Without the wider compound gates, logic that the
full kit maps to one AOI or OAI cell takes two or three. The worst setup path is in GHASH (777 ps against
the 899 ps required, 123 ps of slack). The only hold misses are input ports
straight into flops (-14 ps with ideal clocks), which hold repair covers.

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Synthesis
   * - Standard cells of its own
     - 16,000
     - 58,054
   * - Flops
     - 
     - 14,597
   * - Logic cells without buffers
     - 
     - 39,182
   * - Clock gates
     - 
     - 199
   * - Cell area
     - 
     - 8,044 um2

The top is 3.6 times the plan and above the specification's limit of 1.5
times 32,000 cells, so the ``size`` check will fail on it. The completion
queue alone is 21,189 cells, the write manager about 7,500 and the four
drain column stages 14,093. The worst setup path is in the dispatcher
(``lane_mask``, -132 ps). An earlier RTL of the lane pick missed by 493 ps,
from ``queued_blocks`` back to itself through ``u_fewest_queued``. The 256
scan outputs fed by the lanes are unconstrained until the lane has a Liberty
view.

Sign-off, early
---------------

``signoff run --early`` on each level's synthesized netlist, with the
committed SDCs for both modes, took about 30 s a level::

    PASS  exceptions   3 of 3 items passed, 26 s
    PASS  constrained  19 of 19 items passed, 26 s
    PASS  sdc          20 of 20 items passed, 26 s
    SIGNOFF PARTIAL tlsrx_lane (not signed off): 4 passed; not applicable: placement; ...

The top passed the same three checks (21 items for ``sdc``), with notes
that the lane has no Liberty yet and that its 256 scan outputs have no
driver.

What failed
-----------

The first top run stopped in elaboration, because slang still resolves the
instances inside a black box and did not know ``fakeram_256x128``. The top
now reads the SRAM's Liberty as well. The second stopped in
``keep_hierarchy``::

    ERROR: Missing cost information on instanced blackbox tlsrx_lane

A canonicalize hook (``flow/synth/top_canonicalize.tcl``) gives the lane a
gate cost. ``setattr`` needs ``=tlsrx_lane`` to reach a black-box module.

Not run
-------

Placement, the clock tree and any timing with wires. The shift SDC leaves
1,673 lane endpoints unconstrained in OpenSTA, behind the clock gates whose
SE is held at 1, which sign-off times itself.

GHASH digit
-----------

The GHASH unit alone synthesized to 8,303 cells with a 16-bit digit, 12,495
with 32 and 20,941 with 64 (LVT, SS, unit synthesis with yosys), with its
worst stage at 523, 539 and 611 ps. The lane at 32 bits was 44,205 cells,
1.7 times the planned 26,000, so ``GHASH_DIGIT`` is set to 16, the width of
the accepted range nearest the plan. A 16-bit digit takes eight cycles a
block against the AES unit's ten, so the lane stays AES-bound, and the lane
and top-level benches pass with it (108.34 Gb/s on the workload run).
