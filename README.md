# Corumba-TLSRX: TLS receive engine

The engine decrypts TLS 1.2 and 1.3 records protected with AES-GCM inline,
between the receive parser of a 100 GbE SmartNIC and host memory. A top level
(`tlsrx_top`) takes records from a 256-bit AXI4-Stream and gives each to one of
eight placed copies of a lane partition (`tlsrx_lane`). A lane lands the
ciphertext in eight 256 x 128 staging SRAMs, decrypts it in place with a
two-slot iterative AES and a digit-serial GHASH, checks the tag, and drains
the plaintext as 64-byte writes with a cache-injection hint. The top merges the
lanes' writes onto one 512-bit AXI4 write manager and posts one completion a
record, in arrival order. The target is ASAP7 at 1.06 GHz.

![Routed top](doc/images/tlsrx_top_routed.png)

**The design is not signed off.** Both levels have reached GDS. The lane
has its hand-off views (netlist, SPEF, SDC, LEF abstract with the top's
obstructions, Liberty at SS, TT and FF, each written in a session of its
own), written from its timing ECO on the routed database. Its last
sign-off run (SIGNOFF FAIL) is on the ECO's first round: setup -22.1 ps
at SS on three endpoints, hold met, 41 routing violations, 7 LVS shorts,
no DRC marker of a non-stock rule, and clock slew, port skew and 37 slew
pins open (`runs/route_lane_read_selects.rst`). The top has a second GDS
from its current flow (`make route-top` with the scripts of f5a9b39: new
netlist, a clock trunk with a repeater every 45 um, a 48 um spine and a
grid whose straps reach the spine's edge rails): global route without
overflow, detailed route 66,144 to 3,772 violations in five iterations,
and on the flow's extraction setup -105.5 ps at SS and hold -44.6 ps at
FF. Sign-off has judged it in parts; its DRC has not run on it. On the
congested first pass the DRC has now reported, and it showed a fault in
the top's grid, fixed since. Every miss is in `signoff/pending`. The
picture is the routed top of the second GDS (`flow/scripts/layout_picture.tcl`
on `build/tlsrx_top/pnr/final.odb`): the eight lanes in black, the spine
and the channels filled with cells (`runs/route_top_second_pass.rst`).

## Targets and results

Each row names its run in `runs/runs.csv`. The bench, coverage and mutant
figures were measured again by the lane's sign-off run and by the top's
function checks on the current RTL. The lane's layout figures come from `make views-lane` at
commit d6a40dd (the first ECO round; the placement and route scripts of
baa5276) and `signoff run signoff/tlsrx_lane.toml --record` on that layout
(`signoff_lane_read_selects`). The top's come from `make route-top` with
the scripts of f5a9b39 (`route_top_trunk_45`) and sign-off's checks run
in parts on that layout (`signoff_top_second`); figures marked "congested
pass" come from the first GDS (`make route-top-congested` with the scripts
of d1ebb15; `route_top_first_gds`, `signoff_top_first`,
`signoff_top_drc_congested`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| AES-128-GCM throughput, eight lanes | at least 108.0 Gb/s | 108.34 Gb/s | bench run `workload`, lane sign-off run |
| Testbench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs; lane 99.3% lines and 98.3% branches, 29 of 30 and 19 of 20 mutants; top 99.7% lines and 98.9% branches, 29 of 30 and 19 of 20 mutants with the reset pipeline of 89a6002 | `signoff_lane_read_selects`, `signoff run --only lock,design,bench,coverage,mutants` on the top at e10eab1 |
| Gate-level runs | pass from every starting state | lane 24 of 24 (synthesized and final netlists); top 24 of 24 | `signoff_lane_read_selects`, `signoff_top_first` |
| Setup at SS, 5% OCV, 28 ps uncertainty | no negative slack at sign-off | lane -22.1 ps (3 endpoints); top second GDS -105.5 ps on the flow's extraction (+10.7 ps at global route); congested pass -760.8 ps at sign-off | `signoff_lane_read_selects`, `route_top_trunk_45`, `signoff_top_first` |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | lane +5.2 ps at FF; top second GDS -4.5 ps at SS and -44.6 ps at FF on the flow's extraction; congested pass -566.3 ps at SS and -476.2 ps at FF | `signoff_lane_read_selects`, `route_top_trunk_45`, `signoff_top_first` |
| Routing, DRC, LVS | no overflow, no DRC, no short | lane: 72 router violations after the ECO's first round (sign-off's checker 41, 11 traced shorts), 7 LVS shorts, no DRC marker of a non-stock rule in 73 windows; top second GDS: no overflow, 3,772 router violations (2,078 of them M6 spacing to the lanes' strips), 158 LVS shorts, DRC not run; congested pass: 52,043 router violations, 773 LVS shorts, 170,476 DRC markers in 20 rules in 692 windows | `signoff_lane_read_selects`, `route_top_trunk_45`, `signoff_top_second`, `signoff_top_drc_congested` |
| Equivalence, crossings, structure, power grid, macros | pass | lane passes; top second GDS: structure, equivalence, RTL comparison, crossings, placement, grid, macros, power, corners and parasitics pass (structure and crossings with the listed constant ports and verdict bit) | `signoff_lane_read_selects`, `signoff_top_second` |
| Power in the workload run | estimate | lane 62.04 mW, 47.85 of it the SRAMs (their Liberty only, so an estimate); the whole top 521.89 mW at TT with each lane's own run counted in (second GDS); the top's own cells 29.2 mW on the congested pass | `signoff_lane_read_selects`, `signoff_top_second`, `signoff_top_first` |
| Clock slew and port register skew | sign-off's limits (60 ps; 47.2 ps) | lane 74.6 ps at 14 pins and 54.9 ps; top second GDS 82.3 ps at 49 pins and 75.5 ps at SS (the completion queue's cpl_data registers latest); congested pass 778.1 ps at 1,201 pins and 264.7 ps | `signoff_lane_read_selects`, `signoff_top_second`, `signoff_top_first` |
| Excluded cells at any level | 0 | lane 0 on the layout of the first ECO round (51,473 logic cells); top 0 on its second GDS (66,124 logic cells) | `signoff_lane_read_selects`, `route_top_trunk_45` |
| SLVT share, each level | at most 28% | lane 0.03% on the layout of the first ECO round, top 0.16% on its second GDS | `signoff_lane_read_selects`, `route_top_trunk_45` |
| Scan chains | at most 250 flops | lane 36 chains of at most 220; top 71 `clk` chains of at most 202 and one `ctrl_clk` chain of 55; all 360 chains of the routed top (77,019 flops, longest 222 with the lanes' port stages) shifted | `signoff_lane_read_selects`, `route_top_first_gds`, `top_clock_trunk` |
| Clock skew at each level | 60 ps at most | lane 103.7 ps at SS and 77.1 ps at FF (own check); top 637.5 ps at SS on the congested pass (own check), every register within 18 ps of its mean on the new tree stage | `signoff_lane_read_selects`, `route_top_first_gds`, `top_clock_trunk` |
| Static IR drop | lane 0.6%, top 1.4% | lane 0.38% (2.63 mV) at 62.04 mW; top second GDS VDD 16.12% and VSS 16.68% at 521.89 mW with the lanes' power, worst inside two lanes (not yet traced); congested pass VSS 21.35% along one rail, traced and fixed | `signoff_lane_read_selects`, `signoff_top_second`, `signoff_top_first` |
| Lane cells (estimate) | about 26,000 | 51,473 placed cells on the layout of the first ECO round (46,486 synthesized), 7,903 flops | `signoff_lane_read_selects` |
| Top cells of its own (estimate) | about 16,000 | 48,080 synthesized at 89a6002 (44,789 without buffers) against the sign-off's bar of 48,000 without buffers; 69,153 logic cells routed on the congested pass | `synth-top` at 89a6002, `route_top_first_gds` |
| Record hold-off, 16 KB records mixed with 256-byte records | stated, not bounded | 24,682 cycles in all, longest 11,157 | bench run `mixed_holdoff` |

## Using the repository

The project needs these tools on the machine: the `signoff` command (the
project's sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with its ASAP7 platform, Yosys with the slang front end, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with the `cryptography`
package, Rumur for the ordering models and ImageMagick for `make pictures`. `.ci/run` installs the Python and
Debian packages that the checks use.

| Command | What it does |
|---|---|
| `make test` | Checks of every landing (below) |
| `make model` | Ordering protocol models in Murphi, outside CI |
| `make cells` | Approved cell views from the installed kit, under `build/cells` |
| `make synth-lane`, `make synth-top` | ORFS synthesis of each level |
| `make place-lane`, `make place-top` | The project's own stages from floorplan to detailed placement |
| `make route-lane`, `make views-lane` | Clock tree, routing, GDS and the lane's views for the top |
| `make eco-lane` | Timing ECO on the routed lane, with its own detailed route, GDS and netlist; the lane's sign-off reads it |
| `make route-top` | The top's clock trees, scan chains and routing |
| `make eco-top` | Timing ECO on the routed top, in a folder of its own (`build/tlsrx_top/eco`); sign-off reads it with `-D layout=eco` |
| `make route-top-congested` | Takes a top global route that kept overflow on through detailed route and GDS, in a folder of its own |
| `make views` | Hand-off of both levels for chip integration under `build/<level>/handoff`: GDS, LEF, Liberty (lane), netlist, SPEF and SDC, with pin, clock and cell reports |
| `make checks` | The project's own checks on final layouts: cells by Vt, reset, scan shift, scan isolation, IR split, clock slew, flat timing, clock skew |
| `make pictures`, `make pictures-lane-routed` | Layout pictures for this file |
| `make signoff` | Every level to GDS, then the sign-off command and the own checks |

## Testing

The test command is `make test`. It runs the reference model's tests, the
unit benches, the project's own checks on their bad cases, `signoff run
--only lock,design,bench,coverage,mutants` at both levels, the lane's flow
through detailed placement with a gate that fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, the floorplan check, and `signoff run --early` on both
levels.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, formats and reset behaviour
- `doc/ordering.rst`: the record ordering rules and their Murphi models
- `doc/design_review.rst`: faults found in the plan, their fixes and the runs that cover them
- `doc/integration.rst`: what a chip needs to place, clock, power and test the block, and its open items
- `runs/`: the table of runs and a record of each run that decided something

## Closed and open

Closed:
- Interface, specification and design review table (`doc/`).
- Ordering protocol model-checked in Murphi (`make model`, about four
  minutes, outside CI).
- Whole RTL at full size, with `GHASH_DIGIT` = 16 (the width nearest the
  planned lane size). The top-level testbench passes all twelve runs on the
  RTL at both levels, coverage passes, and the mutant bars are met.
- Approved cell list and constraints by mode; both levels synthesized and
  placed with zero excluded cells; `signoff run --early` passes at both
  levels.
- The lane with read selects at their SRAM pins and a clock gate copy for
  each SRAM column (`runs/route_lane_read_selects.rst`): router violations
  after five iterations 5,553 to 666, and after the ECO 4,038 to 72; clock
  slew 389.1 to 74.6 ps. Its ECO reads the start database's own extraction
  (a stale sign-off extraction had stopped it) and now runs two rounds.
- The top carries the lane after its ECO: views, netlist, parasitics and
  GDS.
- The top's sign-off on the congested first pass: equivalence, gate-level
  runs (24 of 24), placement, macros, the power grid, power, corners,
  parasitics, SDC, constrained and exceptions pass; structure and
  crossings pass with the constant outputs, unread inputs and the lanes'
  constant verdict bit listed with their reasons from the interface.
- Reset pipeline copies kept as one flop each, so that synthesis no longer
  merges them; sign-off's RTL comparison passes on the top's second GDS.
- New top clock trunk (`runs/top_clock_trunk.rst`): registers within 18 ps
  of their mean at every corner, lane flops at 823 ps instead of 985 ps,
  3,723 hold buffers instead of 9,362 on the old netlist; with the new
  netlist and the slew limit, setup +19.3 ps at the tree stage.
- The spine's overflow at its east end (`runs/route_top_east_end.rst`):
  the drain line bus and the lanes' scan links meet the completion queue;
  a 48 um spine routes without overflow in 11 rounds, and the flow uses it.
- The project's own checks for flat timing, clock skew, scan isolation and
  the lane's free M6 tracks fail on their bad cases. At both levels the
  cell report (0 excluded cells, SLVT 0.03% and 0.16% on the top's second
  GDS), scan shift (360 chains through the congested pass's top) and scan isolation pass, and the four-state
  reset check passes on the netlists; flat timing and clock skew run and
  fail (`signoff/pending`). On the lane they ran on the first ECO round's
  layout.
- The top's DRC on the congested first pass (692 windows on eight jobs,
  5,371 s): 170,476 markers in 20 rules, of which 157,653 V6.S.1-2-3 and
  2,485 M6.W.2 came from the grid's stacked vias between M5 and M8; the
  stack now takes a 78 nm V6 pitch and at most seven rows
  (`runs/route_top_second_pass.rst`).
- The top's VSS drop of 21.35% on the congested pass, traced to one rail:
  the spine's first row, which the M5 straps missed beside the lanes'
  halo. The grid now takes a 0.9 um halo above and below the lanes, and
  the floorplan check fails a rail with more than 20 um between vias (it
  failed on the old floorplan, 263.5 um).
- The top's clock trunk on global-route parasitics: repeaters every 45 um
  at most brought the lane pins from 392-540 ps to 499-529 ps after
  global route, and hold before repair from -139.1 to -45.0 ps.
- The top's second GDS from its current flow (`make route-top`, scripts of
  f5a9b39): no overflow, 3,772 router violations (52,043 on the congested
  pass), LVS shorts 158 (773), and sign-off's structure, equivalence, RTL
  comparison, crossings, placement, grid, macros, power, corners and
  parasitics pass on it.

Open:
- The lane's setup (-22.1 ps at SS on three endpoints after the ECO's
  first round), its 41 routing violations and 7 LVS shorts at the mouth of
  pair 1's channel, clock slew (74.6 ps at 14 pins), port register skew
  (54.9 ps) and 37 pins over the slew limit. The ECO's second round is in
  the flow; its one preview run buffered four nets for slew, then found no
  setup miss on its estimate, and its router was at 71 violations after
  five iterations, so it has no extraction or sign-off yet.
- The top's second GDS: setup -105.5 ps at SS (34 endpoints in the
  completion queue), hold -44.6 ps at FF (the lanes' drain outputs into
  the third drain column) and -59.8 ps in shift mode, 240 slew pins, 158
  LVS shorts and 3,772 router violations, 2,078 of them M6 spacing between
  top wires on the free tracks and the lanes' strips, which now carry a
  32 nm design-rule width (b458ccd, not yet run). Its DRC has not run.
  Its ECO repaired setup and hold on its estimate, but its router stopped
  on pins left without access (DRT-1231); with the retry now in eco.tcl it
  went from 3,772 to 12,694 violations in the completion queue and was
  stopped, so the ECO waits for a nearly clean routed top.
- The top's static drop on its second GDS: 16.12% on VDD and 16.68% on
  VSS, worst inside two lanes, now that the lanes' power counts; the path
  from the M7 drops into the lanes' M6 pins is not yet traced.
- The registers under the east taps (completion queue, write manager)
  come out up to 80 ps after the rest on global-route parasitics: the tree
  builder's own nets run through the most crowded stretch of the spine.
- No whole sign-off run of the top: it has been judged in parts with
  `--only`, each part with its own folder.
- The per-lane B-response counting of the completion queue is checked by the
  testbench only, not by the Murphi models.
