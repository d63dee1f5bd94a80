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

![Routed lane](doc/images/tlsrx_lane_routed.png)

![Top after its clock tree](doc/images/tlsrx_top_clock_tree.png)

**The design is not signed off.** The lane has reached GDS, its hand-off
views (netlist, SPEF, SDC, LEF abstract with the top's obstructions,
Liberty at SS, TT and FF, each written in a session of its own) and a
timing ECO on the routed database (`make eco-lane`). The sign-off command
has run on the lane after its ECO with every check: SIGNOFF FAIL, with
setup and hold now met and routing, DRC, LVS, clock slew, port skew and
pin slew open in `signoff/pending`. The lane's router still leaves 4,038
violations, nearly all in one SRAM channel. The top has its clock trees,
scan chains and a global route that keeps 26 overflows; it has not reached
GDS, and the sign-off command has not run on it. The pictures show the
routed lane (`make pictures-lane-routed`) and the top after its clock tree
(`make pictures-top-clock-tree`), both drawn by
`flow/scripts/layout_picture.tcl`.

## Targets and results

Each row names its run in `runs/runs.csv`. The bench, coverage and mutant
figures are from commit 32ad3f1 and were measured again by the lane's
sign-off runs; the lane's layout figures come from `make eco-lane` and
`signoff run signoff/tlsrx_lane.toml` at commit c1b2f92 (the routed lane
before its ECO from 3b6f7b5), and the top's from `make route-top` at
c1b2f92.

| Target | Specification | Measured | Run |
|---|---|---|---|
| AES-128-GCM throughput, eight lanes | at least 108.0 Gb/s | 108.34 Gb/s | bench run `workload`, lane sign-off run |
| Testbench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs; coverage passes; top 28/30 and 17/20, lane 28/30 and 19/20; the lane's sign-off run after the ECO passed bench, coverage and mutants again | `signoff run --only lock,design,bench,coverage,mutants`, `signoff_lane_eco` |
| Gate-level runs | pass from every starting state | lane: 24 of 24 runs pass (synthesized and final netlists) | `signoff_lane_eco` |
| Setup at SS, 5% OCV, 28 ps uncertainty | no negative slack at sign-off | lane +10.2 ps; top -624.1 ps after its tree stage on placement parasitics | `signoff_lane_eco`, `route_top_skew` |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | lane +4.6 ps at FF; top -150.9 ps at SS and -120.1 ps at FF after its tree stage | `signoff_lane_eco`, `route_top_skew` |
| Routing, DRC, LVS | no overflow, no DRC, no short | lane: global route 0 overflow, 4,038 router violations after the ECO (sign-off's checker 4,004, 1,472 traced shorts), 186 DRC markers of non-stock rules, 42 LVS shorts; top: global route 26 overflows on 8 edges, 118,910 router violations after the first detailed-route iteration | `eco_lane_first`, `signoff_lane_eco`, `route_top_skew` |
| Equivalence, crossings, power grid, macros | pass | lane passes | `signoff_lane_eco` |
| Lane power in the workload run | estimate | 62.06 mW, 47.85 of it the SRAMs (their Liberty only, so an estimate) | `signoff_lane_eco` |
| Clock slew and port register skew | sign-off's limits (60 ps, 47.2 ps at the lane) | lane 389.1 ps at 49 pins and 86.0 ps, on the ingress copy's gated tree | `signoff_lane_eco` |
| Excluded cells at any level | 0 | lane 0 on the layout after the ECO; top 0 placed | `signoff_lane_eco`, placed reports |
| SLVT share, each level | at most 28% | lane 0.09% on the layout after the ECO, top under 1% placed | `signoff_lane_eco`, placed reports |
| Scan chains | at most 250 flops | lane 36 chains of at most 220, shifted on the netlist after the ECO; top 71 `clk` chains of at most 186 and one `ctrl_clk` chain of 55, not shifted | `signoff_lane_eco`, `route_top_skew` |
| Clock skew at each level | 60 ps at most | lane 147.8 ps in the sign-off run after the ECO; top registers from 921.6 to 1,083.9 ps at SS after the tree | `signoff_lane_eco`, `route_top_skew` |
| Static IR drop | lane 0.6%, top 1.4% | lane 0.27% (1.87 mV) at 62.06 mW in the workload run, of which the SRAMs' Liberty gives 47.85 mW; top not measured | `signoff_lane_eco` |
| Lane cells (estimate) | about 26,000 | 51,946 logic cells on the layout after the ECO (46,486 synthesized), 7,903 flops | `signoff_lane_eco` |
| Top cells of its own (estimate) | about 16,000 | 47,857 synthesized (44,571 logic cells against the sign-off's bar of 48,000) | `synth_top_rework` |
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
- The project's own checks for flat timing, clock skew, scan isolation and
  the lane's free M6 tracks fail on their bad cases; the cell report, scan
  shift, scan isolation, clock tree and free track checks have run on the
  lane.

Open:
- The lane's router keeps 4,038 violations after the ECO, 3,867 of them in
  the channel of SRAM pair 1, where the read data of both banks leaves the
  channel because the read registers were placed in the logic band. DRC
  (186 markers) and LVS (42 shorts) follow from them. More router
  iterations converge too slowly to be the fix.
- The lane's clock slew and port register skew on the ingress copy's gated
  tree, 70 pins over the slew limit, and 147.8 ps of register skew against
  the specification's 60 ps.
- The top: its global route keeps 26 overflows on 8 edges and its route
  stage stops there; `make route-top-congested` takes that database on
  through detailed route and GDS for a first look, without the repair after
  global route. Its detailed route left 118,910 violations after the first
  iteration and has not finished. After the tree stage its setup misses by
  624.1 ps (the scan input stages, after hold buffers on their port nets)
  and its hold by 150.9 ps, mostly on scan links between gated branches
  whose leaves the tree builder's long-wire buffers make late. Its sign-off
  run, flat timing, its own checks and the IR split wait for its GDS.
- The top carries the lane as routed before the ECO, whose views and GDS it
  reads.
- The per-lane B-response counting of the completion queue is checked by the
  testbench only, not by the Murphi models.
