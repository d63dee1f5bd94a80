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
own) and a timing ECO on the routed database (`make eco-lane`); the
sign-off command has run on it after the ECO with every check (SIGNOFF
FAIL: setup and hold met, routing, DRC, LVS, clock slew, port skew and pin
slew open). The top's global route keeps 50 overflow, so its first GDS
comes from `make route-top-congested`, which takes that route through two
detailed-route iterations (52,043 violations left), fill and GDS without
repair. The sign-off command has run on that layout in three parts; DRC
and the remaining layout checks had not reported when the session ended (`runs/route_top_first_gds.rst`). Every miss is in `signoff/pending`. The picture is the routed top (`make
pictures-top-congested`, drawn by `flow/scripts/layout_picture.tcl`): the
eight lanes in black, the spine and the channels filled with cells.

## Targets and results

Each row names its run in `runs/runs.csv`. The bench, coverage and mutant
figures are from commit 32ad3f1 and were measured again by the lane's
sign-off runs; the lane's layout figures come from `make eco-lane` and
`signoff run signoff/tlsrx_lane.toml` at commit c1b2f92 (the routed lane
before its ECO from 3b6f7b5), and the top's from `make route-top` and
`make route-top-congested` with the scripts of commit d1ebb15, its
sign-off parts and own checks at commit 6e8e6ea and later
(`scan_order_top`, `route_top_first_gds`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| AES-128-GCM throughput, eight lanes | at least 108.0 Gb/s | 108.34 Gb/s | bench run `workload`, lane sign-off run |
| Testbench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs; coverage passes; top 28/30 and 17/20, lane 28/30 and 19/20; the lane's sign-off run after the ECO passed bench, coverage and mutants again | `signoff run --only lock,design,bench,coverage,mutants`, `signoff_lane_eco` |
| Gate-level runs | pass from every starting state | lane: 24 of 24 runs pass (synthesized and final netlists); top: 24 of 24 | `signoff_lane_eco`, `signoff_top_first` |
| Setup at SS, 5% OCV, 28 ps uncertainty | no negative slack at sign-off | lane +10.2 ps; top -623.0 ps after its tree stage, -1,066.3 ps on the flow's extraction of the congested pass, -670.7 ps in flat timing | `signoff_lane_eco`, `scan_order_top`, `route_top_first_gds` |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | lane +4.6 ps at FF; top -153.1 ps at SS and -121.0 ps at FF after its tree stage, -642.0 ps at SS on the flow's extraction of the congested pass, -545.4 ps in flat timing at SS | `signoff_lane_eco`, `scan_order_top`, `route_top_first_gds` |
| Routing, DRC, LVS | no overflow, no DRC, no short | lane: global route 0 overflow, 4,038 router violations after the ECO (sign-off's checker 4,004, 1,472 traced shorts), 186 DRC markers of non-stock rules, 42 LVS shorts; top: global route 50 overflow on 23 edges, 52,043 router violations after two detailed-route iterations, 773 LVS shorts, DRC not finished | `eco_lane_first`, `signoff_lane_eco`, `scan_order_top`, `route_top_first_gds` |
| Equivalence, crossings, power grid, macros | pass | lane passes; top equivalence passes, crossings open (16 from the lanes' constant `res_verdict[2]`) | `signoff_lane_eco`, `signoff_top_first` |
| Lane power in the workload run | estimate | 62.06 mW, 47.85 of it the SRAMs (their Liberty only, so an estimate) | `signoff_lane_eco` |
| Clock slew and port register skew | sign-off's limits (60 ps, 47.2 ps at the lane) | lane 389.1 ps at 49 pins (31 on the write buffer's gated tree) and 86.0 ps | `signoff_lane_eco` |
| Excluded cells at any level | 0 | lane 0 on the layout after the ECO; top 0 on its routed layout (69,153 logic cells) | `signoff_lane_eco`, `route_top_first_gds` |
| SLVT share, each level | at most 28% | lane 0.09% on the layout after the ECO, top 0.10% on its routed layout | `signoff_lane_eco`, `route_top_first_gds` |
| Scan chains | at most 250 flops | lane 36 chains of at most 220, shifted on the netlist after the ECO; top 71 `clk` chains of at most 201 and one `ctrl_clk` chain of 55; all 360 chains of the routed top (77,019 flops, longest 222 with the lanes' port stages) shifted | `signoff_lane_eco`, `route_top_first_gds` |
| Clock skew at each level | 60 ps at most | lane 147.8 ps at SS after the ECO; top 637.5 ps at SS and 553.9 ps at FF on the congested pass, its lanes' registers 150 to 203 ps ahead of the top's mean at SS | `signoff_lane_eco`, `route_top_first_gds` |
| Static IR drop | lane 0.6%, top 1.4% | lane 0.27% (1.87 mV) at 62.06 mW in the workload run, of which the SRAMs' Liberty gives 47.85 mW; top not measured | `signoff_lane_eco` |
| Lane cells (estimate) | about 26,000 | 51,946 logic cells on the layout after the ECO (46,486 synthesized), 7,903 flops | `signoff_lane_eco` |
| Top cells of its own (estimate) | about 16,000 | 47,919 synthesized (44,631 without buffers) against the sign-off's bar of 48,000; 69,153 logic cells routed | `scan_order_top`, `route_top_first_gds` |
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
| `make route-top-congested` | Takes a top global route that kept overflow on through detailed route and GDS, in a folder of its own |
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
- The lane to GDS and its hand-off views, and a timing ECO on the routed
  lane (`runs/eco_lane_first.rst`). The lane's sign-off run after the ECO
  passes setup (+10.2 ps at SS) and hold (+4.6 ps at FF) in both modes,
  and equivalence, crossings, the power grid, macros, placement,
  parasitics, corners, power, IR drop, the bench, coverage, mutants and
  the gate-level runs.
- The top is placed and its trees are built with the lanes' timing views;
  scan data through the lanes' scan pins is proved isolated from the
  function with scan_en low (on the lane's netlist for scan_in, on the
  top's synthesized netlist for scan_out), which stands behind the
  functional-mode false paths there (`runs/route_top_skew.rst`).
- The top to GDS (first pass, `runs/route_top_first_gds.rst`), with scan
  chains built from whole clock leaves, which took its hold buffers from
  13,827 to 9,362 (`runs/scan_order_top.rst`). The sign-off command has
  run on the top's layout in parts; of those that reported, gate-level
  runs (24 of 24), equivalence, placement, the power grid, corners,
  parasitics and the function checks pass, and LVS traces 773 shorts.
  Macros, routing, power, IR drop, clocks, the SDC checks and DRC did not
  report within the session (the decks' first run ran out of memory).
- The project's own checks for flat timing, clock skew, scan isolation and
  the lane's free M6 tracks fail on their bad cases. At both levels the
  cell report (0 excluded cells, SLVT 0.09% and 0.10%), scan shift (360
  chains through the whole top) and scan isolation pass, and the four-state
  reset check passes on the netlists; flat timing and clock skew run and
  fail (`signoff/pending`).

Open:
- The lane's router keeps 4,038 violations after the ECO, 3,867 of them in
  the channel of SRAM pair 1. A probe outside the flow found why: global
  placement filled that channel with pair 0's write-data selects, the
  ingress copy and the write buffer, and left 225 of the pair's 256 read
  selects under the SRAMs. Moving each read select next to its SRAM pin
  after global placement cut the router's violations after two iterations
  from 16,491 to 8,974 (6,090 to 2,164 in the channel, `runs/lane_probes.rst`);
  the write-data half of the cause is still open. DRC (186 markers) and LVS (42 shorts) follow
  from these violations.
- The lane's clock slew (389.1 ps at 49 pins, 31 of them on the write
  buffer's gated tree and the worst on an unbuffered branch of the ingress
  copy's tree that the router took round through the logic band), port
  register skew (86.0 ps), 70 pins over the slew limit, and 147.8 ps of
  register skew against the specification's 60 ps. A probe that gives
  each SRAM column's registers a copy of their clock gate brought both
  trees under 70 ps at global route (`runs/lane_probes.rst`); it is not in
  the flow yet.
- The top's global route keeps 50 overflow at x 848.7 and 894.3 um in the
  spine's east end, so its GDS comes from the congested first pass (two
  router iterations, 52,043 violations, no repair after global route),
  whose timing is far off (-1,066.3 ps setup, -642.0 ps hold on the flow's
  extraction). Hold misses at the ports and the scan input ports' setup
  come from the 970 ps top tree under the 5% derate and from scan pins
  spread over the whole west edge (`runs/scan_order_top.rst`).
- Synthesis merged the top's reset pipeline copies into single registers,
  which breaks the intended distribution along the spine and fails
  sign-off's RTL comparison; the constant outputs and unread inputs of the
  top are not yet listed with their reasons, nor the lanes' constant
  verdict bit as a crossing.
- The top carries the lane as routed before the ECO, whose views and GDS it
  reads.
- The per-lane B-response counting of the completion queue is checked by the
  testbench only, not by the Murphi models.
