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

![Routed top](doc/images/tlsrx_top_gds.png)

The picture is the top's third routed GDS with the eight lanes merged in,
drawn from M1 to M5 by `flow/scripts/gds_picture.py` (run `route_top_grid`):
the lanes' logic bands and SRAM channels in the two rows, the spine between
them.

**The design is not signed off.** Both levels have reached GDS, and every
miss is listed in `signoff/pending`. The lane's last whole sign-off run
(`signoff_lane_round6`, SIGNOFF OPEN: 27 checks pass) meets setup and
hold at every corner and mode and passes clocks, routing, LVS, DRC, IR,
power, gate-level runs, equivalence and the RTL comparison; open are 17
pins over the slew limit, on nets that the router took far round. The
top's sixth GDS (`route_top_sixth_b`) has been judged by sign-off in
parts, with an older lane; a whole run of the top has not been made.

**The signed-off figures predate the RTL of 9b32200.** There the
`clk`-domain copies of `CONTROL` lost their reset, so that after a reset
of `rst_n` alone with `CONTROL.enable` at 0 no beat is accepted until
enable is written 1. The lane's synthesized netlist is unchanged by it
(byte for byte), the top's differs in those registers. The top has been
routed on the new RTL (`route_top_reset_enable`: no router violation
left, flow setup -63.1 ps and hold -33.2 ps at SS), but with the views
of a lane that has not had its ECO, since the lane's rebuilt ECO failed
its first round; sign-off's figures in this file still come from layouts
of the earlier RTL. Both are listed under Closed and open.

## Targets and results

Each row names its run in `runs/runs.csv`, where the commit of each run's
scripts is given. The lane's layout figures come from its whole sign-off
run `signoff_lane_round5` (`signoff run signoff/tlsrx_lane.toml -D
layout=eco_round5 --record`, SIGNOFF OPEN, on the fifth ECO round of the
row-cut flow, run by hand with the scripts of aa60905; a clean `make`
has not yet rebuilt it).
The top's come from `make route-top` with the scripts of d8c8031
(`route_top_sixth_b`, the sixth pass) and sign-off's checks run in parts
on that layout with the lane views it was built on (`signoff_top_sixth`,
`signoff_top_sixth_drc`); where the third pass (`route_top_grid`,
`signoff_top_third`) is still the only figure, the row says so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| AES-128-GCM throughput, eight lanes | at least 108.0 Gb/s | 108.34 Gb/s | bench run `workload`, `signoff_lane_round5` |
| Testbench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs; lane 99.3% lines and 98.3% branches, 30 of 30 and 19 of 20 mutants; top 99.7% lines and 98.9% branches, 29 of 30 and 19 of 20 mutants | `bench_reset_enable` |
| Gate-level runs | pass from every starting state | lane 24 of 24 | `signoff_lane_round5` |
| Setup at SS, 5% OCV, 28 ps uncertainty | no negative slack | lane +9.8 ps; top -123.1 ps (68 endpoints in the completion queue), output setup -69.1 ps (third pass -64.5 and -34.5 ps) | `signoff_lane_round5`, `signoff_top_sixth` |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | lane +8.3 ps at FF; top -47.4 ps at SS and -49.6 ps at FF (94 endpoints, the completion queue's record scan inputs), the same in shift mode (third pass -6.2 and -19.4 ps) | `signoff_lane_round5`, `signoff_top_sixth` |
| Routing, DRC, LVS | no overflow, no DRC, no short | lane: routing, DRC and LVS pass; top on the RTL of 9b32200: no router or checker violation (`route_top_reset_enable`, `signoff_top_reset_enable`), LVS not traced since its lanes are empty cells; top's sixth pass: no overflow, 207 router violations, sign-off's checker 205 and 58 shorts, 37 LVS shorts (third pass 4,253, 420 and 143), DRC markers in 11 rules (the spine's east end and the grid's M7 to M8 vias) | `signoff_lane_round5`, `route_top_sixth_b`, `signoff_top_sixth`, `signoff_top_sixth_drc` |
| Clock slew and port register skew | 60 ps; 47.2 ps | lane 48.8 ps and 41.9 ps at SS, both pass, on the sixth ECO round (`signoff_lane_r6`; 86.4 ps on the fifth); top 96.1 ps at 235 pins (the completion queue's record registers) and 44.2 ps at SS, which passes (third pass 88.8 ps and 67.2 ps) | `signoff_lane_round5`, `signoff_top_sixth` |
| Slew at every pin | 320 ps | lane 17 pins over at SS (worst 953 ps, a net routed far round); top 110 pins over at SS (worst 443 ps; third pass 303) | `signoff_lane_round5`, `signoff_top_sixth` |
| Static IR drop | lane 0.6%, top 1.4%, 2% together | lane 0.32% (sign-off); top 1.23% on VDD and 1.37% on VSS with each lane's current along its straps (own check, 1.74% together); sign-off's own item passes at 0.47% and 0.97% | `signoff_lane_round5`, `check_ir_top_third`, `signoff_top_third` |
| Equivalence, structure, crossings, grid, macros | pass | lane passes; top: equivalence to the synthesized netlist, structure, crossings, placement and grid pass; the RTL comparison fails with registers it could not pair (listed as a fault of the command) | `signoff_lane_round5`, `signoff_top_third` |
| Power in the workload run | estimate | lane 62.64 mW, 47.84 of it the SRAMs (their Liberty only, so an estimate); the whole top 521.89 mW at TT on its second GDS | `signoff_lane_round5`, `signoff_top_second` |
| Excluded cells; SLVT share | 0; at most 28% at each level | lane 0 and 0.01% (51,418 logic cells), top 0 and 0.16% (63,461) | `make check-cells` on `signoff_lane_estimate` and `route_top_grid` |
| Scan chains | at most 250 flops | lane 36 chains of at most 220; top 71 `clk` chains of at most 204 and one `ctrl_clk` chain of 55; all 360 chains of the routed third GDS with eight lanes shifted (77,035 flops, longest 222) | `make check-scan` on `route_top_grid` |
| Outline | lane at most 34,700 um2, top at most 350,000 um2 | 34,438 um2 (259.2 x 132.864 um) and 348,053 um2 (1,079.568 x 322.4 um) | `signoff_lane_estimate`, `route_top_grid` |
| Cells | lane at most 93,000, top at most 96,000 | 46,486 and 48,080 synthesized | `signoff_lane_estimate`, `synth-top` at 89a6002 |
| Record hold-off, 16 KB records mixed with 256-byte records | stated, not bounded | 24,682 cycles in all, longest 11,157 | bench run `mixed_holdoff` |

## Using the repository

The project needs these tools on the machine: the `signoff` command (the
project's sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with its ASAP7 platform, Yosys with the slang front end, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3
with the `cryptography` package, Rumur for the ordering models and
ImageMagick for the pictures. `.ci/run` installs the Python and Debian
packages that the checks use.

| Command | What it does |
|---|---|
| `make test` | Checks of every landing (below) |
| `make model` | Ordering protocol models in Murphi, outside CI |
| `make cells` | Approved cell views from the installed kit, under `build/cells` |
| `make synth-lane`, `make synth-top` | ORFS synthesis of each level |
| `make place-lane`, `make place-top` | The project's own stages from floorplan to detailed placement |
| `make route-lane`, `make eco-lane`, `make views-lane` | The lane's tree, routing, GDS, its timing ECO in rounds (four in the make rule) and its views for the top |
| `make route-top`, `make eco-top` | The top's trees, scan chains, routing and GDS, and its timing ECO in a folder of its own |
| `make views` | Hand-off of both levels under `build/<level>/handoff`: GDS, LEF, Liberty (lane), netlist, SPEF and SDC, with pin, clock and cell reports |
| `make checks` | The project's own checks on final layouts: cells by Vt, reset, scan shift, scan isolation, IR (`make check-ir`), clock slew, flat timing, clock skew |
| `make pictures`, `make pictures-top-gds` | Layout pictures for this file |
| `make signoff` | Every level to GDS, then the sign-off command and the own checks |

## Testing

The test command is `make test`. It runs the reference model's tests, the
unit benches, the project's own checks on their bad cases, `signoff run
--only lock,design,bench,coverage,mutants` at both levels, the lane's flow
through detailed placement with a gate that fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, the floorplan check, and `signoff run --early` on both
levels. The two levels' bench, coverage and mutant runs go side by side
from the start, beside the other checks. At aa934e6, `.ci/run` in a clean
worktree passed in 28 min 17 s beside a lane ECO route and a top route
probe on eight threads each (the top's mutants alone took 12 min 51 s);
run one step after another it had taken 34 minutes. The CI run on 350e9bb
took 30 min 19 s. No run on an idle
machine has been timed, so the 20 minutes that it aims at are not shown
to be met.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, formats and reset behaviour
- `doc/ordering.rst`: the record ordering rules and their Murphi models
- `doc/design_review.rst`: faults found in the plan, their fixes and the runs that cover them
- `doc/integration.rst`: what a chip needs to place, clock, power and test the block, and its open items
- `runs/`: the table of runs and a record of each run that decided something

## Closed and open

Closed:
- Interface, specification, design review, and the ordering protocol
  model-checked in Murphi.
- The whole RTL at full size, frozen. The top-level testbench passes its
  twelve runs at both levels; coverage and the mutant bars are met, and the
  three survivors are argued in `runs/mutants_survivors.rst`.
- The lane's timing, routing and LVS: on the row-cut flow's fifth ECO
  round its whole run (`signoff_lane_round5`) meets setup and hold at
  every corner and mode, and routing, LVS, DRC, IR, power, gate-level
  runs, equivalence and the RTL comparison pass.
- The top's clock tree balanced to the lanes' registers rather than to
  their latest flop, and its clock nets on M6 and M7: hold buffers after
  global route fell from 1,966 to 133, and shift-mode hold at SS from
  -59.8 to -6.2 ps (`runs/route_top_third_pass.rst`).
- The top's static drop (`runs/ir_top_trace.rst`): on the second GDS
  sign-off read 16%, because its model puts a lane's whole current at the
  middle of each supply strap. The own check `make check-ir`, which
  spreads it along the straps, found two grid faults, both fixed: the
  lanes' last VDD drop off their pins, and a bump array that left the east
  edge 48 um from a VSS feed. On the third GDS the own check reads 1.37%
  and sign-off's item passes (0.97%); the IR split passes (1.74% of 2%).
- Hand-off views, the cell and Vt report and the integration notes
  (`make views`, `runs/handoff_views.rst`), so far on the second GDS.

Open (each with its figure in `signoff/pending`):
- Layout and sign-off of the RTL of 9b32200. This machine started
  without any layout, so both levels were rebuilt with `make`. The lane
  (`route_lane_rebuild`) is routed with 321 router violations and flow
  setup -81.0 ps (the row-cut flow's first run, from the same netlist,
  had 309 and -77.5 ps). Its ECO's first round (`eco_lane_rebuild_round1`)
  failed: its router left 1,316 violations, 1,033 of kinds that the start
  lacked, in the logic band at x 80 to 180 um, y 0 to 60 um, and the
  stage's gate refused the route, so `make eco-lane` stops there and the
  lane has no views from make, no whole sign-off run and no ECO GDS on
  this machine. The top was routed on the new netlist with views written
  by hand from the lane before its ECO (`views_lane_routed`,
  `route_top_reset_enable`, picture `doc/images/tlsrx_top_routed.png`):
  the router went from 49,653 violations to 0 in twelve iterations (the
  sixth pass ended at 207), and the flow's extraction reads setup -63.1
  ps at SS, hold -33.2 ps at SS and -22.4 ps at FF. Its GDS has the
  lanes as empty cells, since the lane's ECO GDS does not exist, so
  sign-off's LVS stops on that cell. Sign-off's parts on it
  (`signoff_top_reset_enable`, lanes timed by the same views) read setup
  -63.1 ps at SS (96 endpoints in the completion queue), output setup
  -27.1 ps, hold -15.5 ps at SS and -11.8 ps at FF at the top's scan_in
  stage flops, and 2 slew pins (worst 0.338 ns), against -123.1, -69.1,
  -49.6 ps and 110 pins on the sixth pass; clocks pass 14 of 16 items,
  open on clock slew at TT (93.8 ps at 105 pins against 60; 235 pins on
  the sixth pass); routing passes (sign-off's checker finds no
  violation), so its pending row is gone. The top's ECO, DRC and a whole run have
  not run on it.
- The lane's 17 slew pins (worst 0.953 ns). Its sixth ECO round
  (`eco_lane_round6`) moved the late port registers' branch buffer to
  the centre of its registers: sign-off's parts on it (`signoff_lane_r6`)
  pass clocks (port register skew 41.9 ps at SS), slack (setup +10.3 ps,
  hold +6.8 ps), routing and LVS, so the clocks row is gone from
  `signoff/pending`. Its whole run (`signoff_lane_round6`, `signoff run
  signoff/tlsrx_lane.toml -D layout=eco_round6 --record`) says SIGNOFF
  OPEN with 27 checks passed and only electrical open (IR 0.30%, power
  62.64 mW). A seventh round that sized up 31 slow nets' drivers
  (`eco_lane_round7`) cost setup (-50.5 ps) and left 18 slow pins; it is
  rejected, the third attempt at the slew pins, whose cause, the global
  router's detours between the logic band and the SRAM channels, is in
  the lane's floorplan. Before that: the fifth round's whole run
  (`signoff_lane_round5`) had port register skew 86.4 ps and the 17 slew
  pins open. On the older lane of the last
  whole run before it (`signoff_lane_estimate`) routing and LVS failed at
  pair 1's mouth; the row-cut flow (f5971b1) passes both. The ECO's setup repair now only sizes (7e4b12b;
  with pin swaps it had trusted the placement estimate on reconnected
  nets), and its third round splits slow clock leaves. On that round
  (`eco_lane_round3`, `signoff_lane_rowcut_r3b`) sign-off's parts pass
  routing, LVS, setup (+1.2 ps) and clock slew; open are hold -13.7 ps at
  FF at one register, port register skew 87.0 ps at one register, and 17
  slew pins, worst 0.953 ns on a net that the router took from y = 0.3 to
  132 um. A fourth round that buffered such nets at their far loads
  (`eco_lane_round4`) mended the hold miss but moved the slow slew to the
  buffers' inputs, since their trunks were routed round again: 53 slow
  pins and setup -133.7 ps (`signoff_lane_r4`); the step is off in the
  make rules (ECO_SLEW_NETS). Moving the late port register's branch
  buffer one stage up broke the ECO's gate (`eco_lane_round4_lift`). The
  router's detours in the crowded band are the open cause
  (`runs/lane_closure_probes.rst`). A round with sizing and hold repair
  only from the third (`eco_lane_round5`) is the lane's best layout:
  sign-off's parts (`signoff_lane_r5`) pass slack at every corner and
  mode (setup +9.8 ps, hold +8.3 ps), routing, LVS and clock slew; open
  are port register skew 86.4 ps at one register and the 17 slew pins.
  Its whole run (`signoff_lane_round5`) says SIGNOFF OPEN with only
  these two open; the top still carries the older lane.
- The top. Its sixth pass (`route_top_sixth_b`, scripts of d8c8031) is
  the first whose routing comes near closure: sign-off's parts on it
  (`signoff_top_sixth`) count 205 checker violations and 58 shorts
  (4,253 and 420 on the third pass) and 37 LVS shorts (143), nearly all
  in one spot of the spine's east end where the completion queue's
  record clock nets meet the third drain column; port register skew
  passes for the first time (44.2 ps at SS against 47.2). Open there:
  setup -123.1 ps at SS (68 endpoints in the completion queue) and
  output setup -69.1 ps, hold -49.6 ps at FF at the record registers'
  scan inputs (94 endpoints), clock slew 96.1 ps at 235 pins (the record
  registers behind their gates), and 110 slew pins. Its DRC
  (`signoff_top_sixth_drc`) has markers in 11 judged rules: the same
  east-end spot, and the grid's M7 to M8 via arrays (V7 spacing 124,
  V7 width 32): a spine M5 strap's stack to M8 lands on a lane drop's
  V7 array there; the grid stage now removes such stacks (32), and the
  new check `make check-pdn-vias` fails on the sixth pass's grid (168
  close V7 cut pairs) and passes on the new one, which the next top
  route carries. The way there is
  in `runs/route_top_fourth_pass.rst`: event registers held at their
  columns, the spine held to 70% in global placement, the skew trim's
  shared delay stages (3019b91), and electrical repair after global
  route to margins without the 120 um wire limit (d8c8031). The top's
  ECO on this layout met setup (+10.2 ps) and hold on its estimate, but
  its router, from the layout's 207 violations, left 18,330 and, with
  Vt swaps keeping their wires (aa60905), 18,140 after a few iterations
  in the spine's east end, where it reroutes about 900 nets; both tries
  were stopped (`eco_top_sixth`, `eco_top_sixth_b`). A third try with the
  lane's fifth-round views and only new or resized cells free
  (`eco_top_third`: 263 cells, 524 nets) went 207 -> 25,011 -> 16,488
  and was stopped too. The spine's east end holds cells on only 29 to
  41% of its area; it is crowded by wiring (the completion queue's 9,294
  cells and the drain columns' buses), so the fix is in the top's
  floorplan, not the ECO (`runs/route_top_fourth_pass.rst`).
- No whole sign-off run of the top.
- The ECO stage's gate (flow/scripts/eco.tcl) takes a route that has
  fewer router violations than its start, or as many or more when none
  of them is of a kind (rule, nets, layer) that the start lacked. That is
  looser than taking only fewer: it was widened because the lane's third
  round ended with exactly its start's 15 M6 spacing violations of the
  root clock nets' rule against obstructions, which sign-off's checker
  does not count. It still refused the lane's fourth round with branch
  moves, whose route added 10 of new kinds (`eco_lane_round4_lift`).
- The project's clock skew check: the lanes' registers arrived 44 to 68
  ps after the top's mean on the third pass. The fourth pass's tree took
  the lanes' mean from the lane's views (303.2 ps) and balanced again
  after global route, without a routed layout to check.
- The RTL comparison at the top (`tlsrx_top:rtl`, listed as a fault of
  the command): tried again with the command's version 1.6d, it calls 90
  registers different; those left without a partner are the ones that
  synthesis named from a memory, and synthesis does not yet keep register
  names as the command's help advises.
- CI time: the CI run on 350e9bb passed in 30 min 19 s, on a machine busy
  with routing runs, against the 20-minute aim (Testing).
- The per-lane B-response counting of the completion queue is checked by the
  testbench only, not by the Murphi models.
