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

![Placed lane](doc/images/tlsrx_lane_placed.png)

![Top after its clock tree](doc/images/tlsrx_top_clock_tree.png)

**The design is not signed off.** Both levels are synthesized at full size
and placed. The lane has its clock tree, a global route without overflow and
repair on global-route parasitics; its detailed route had not finished at
the last landing. The top has its clock trees and scan chains, but its
global route still overflows. There is no GDS, no hand-off view and no whole
sign-off run at either level yet, and every miss stands in
`signoff/pending`. The pictures show the placed lane (`make pictures`) and
the top after its clock tree (`make pictures-top-clock-tree`), both drawn by
`flow/scripts/layout_picture.tcl`.

## Targets and results

Each row names its run in `runs/runs.csv`. The bench, coverage and mutant
figures are from commit 32ad3f1, the placed lane's from 32ad3f1, the lane's
global route repair from 583facd and the top's from 26d0e92 and ed5a0a7.

| Target | Specification | Measured | Run |
|---|---|---|---|
| AES-128-GCM throughput, eight lanes | at least 108.0 Gb/s | 108.34 Gb/s | bench run `workload`, `signoff run --only bench` |
| Testbench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs; coverage passes; top 28/30 and 17/20, lane 28/30 and 19/20 | `signoff run --only lock,design,bench,coverage,mutants` |
| Setup at SS, 5% OCV, 28 ps uncertainty | no negative slack at sign-off | lane +12.2 ps on global-route parasitics after repair; top -421.8 ps after its clock tree (one scan port path, placement parasitics, lanes untimed) | `route_lane_taps`, `route_first_top` |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | lane -0.1 ps at FF on global-route parasitics; top -132.2 ps before repair | `route_lane_taps`, `route_first_top` |
| Routing | no overflow, no DRC | lane: global route 0 overflow, detailed route not finished (15,832 violations after six iterations, almost all in one SRAM channel); top: 1,186 overflows in a two-round probe of the placed top, 27,246 after the clock tree with the earlier abstract | `route_lane_taps`, `route_first_top` |
| Excluded cells at any level | 0 | lane 0 after global route repair; top 0 placed | `route_lane_taps`, placed reports |
| SLVT share, each level | at most 28% | lane 0.05% after global route repair, top under 1% placed | `route_lane_taps`, placed reports |
| Scan chains | at most 250 flops | lane 36 chains of at most 220, shifted on the netlist after global route repair; top 71 `clk` chains of at most 186 and one `ctrl_clk` chain of 55, not shifted | `route_lane_taps`, `route_first_top` |
| Clock skew at each level | 60 ps at most | lane 95.5 ps at its clock tree stage (placement parasitics); not measured on a final layout | `route_lane_taps` |
| Static IR drop | lane 0.6%, top 1.4% | not measured | |
| Lane cells (estimate) | about 26,000 | 52,033 logic cells after global route repair (46,482 synthesized), 7,903 flops | `route_lane_taps` |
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
| `make route-lane`, `make views-lane` | Clock tree, routing and the lane's views for the top |
| `make route-top` | The top's clock trees, scan chains and routing |
| `make checks` | The project's own checks on final layouts: cells by Vt, reset, scan shift, IR split, clock slew, flat timing, clock skew |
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
- The lane's clock tree, global route (0 overflow) and repair on
  global-route parasitics, with the SRAM clock feeds chosen again on those
  parasitics (`runs/route_lane_taps.rst`).
- The project's own checks for flat timing and clock skew are written and
  fail on their bad cases; they have not run on a final layout.

Open:
- The lane's detailed route, fill, GDS, views and sign-off run. Its first
  detailed route of the committed flow kept 15,832 violations after six
  iterations, 15,560 of them M3 shorts and spacing in the channel of SRAM
  pair 1, which also holds most of the write buffer's flops.
- The lane's gated trees for the write buffer and the ingress copy arrive up
  to 300 ps late with global-route wires, because their flops sit in two
  channels and the router takes the nets between them down to the logic
  band and back.
- The top's global route after the clock tree has not converged. The
  router counted no capacity over the lanes until the lane's abstract left
  its M5 and M6 shapes to the top as obstructions (`runs/route_first_top.rst`);
  the hand-off abstract written by `flow/scripts/lane_views.tcl` still has
  the old form. The top's detailed route, fill and final stages have never
  run, and the `ctrl_clk` scan chain's path to its port misses setup by
  421.8 ps.
- Flat timing, IR drop, clock slew, clock skew on final layouts, scan shift
  of the final netlists, and every layout, timing and deck check of the
  sign-off.
- The per-lane B-response counting of the completion queue is checked by the
  testbench only, not by the Murphi models.
