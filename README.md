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

**The design is not signed off.** Both levels are synthesized at full size
and placed, and the lane's clock tree and global route have run. Routing,
GDS, hand-off views and the layout, timing and deck checks of the sign-off
are still open. Every miss stands in `signoff/pending`. The picture shows the
placed lane (`make pictures`, from `flow/scripts/layout_picture.tcl`).

## Targets and results

The lane's figures are from commit 32ad3f1 (lane RTL and placement) and the
top's from commit 99498a5. Each row names its run in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| AES-128-GCM throughput, eight lanes | at least 108.0 Gb/s | 108.34 Gb/s | bench run `workload`, `signoff run --only bench` |
| Testbench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs; coverage passes; top 28/30 and 17/20, lane 28/30 and 19/20 | `signoff run --only lock,design,bench,coverage,mutants` |
| Setup at SS, 5% OCV, 28 ps uncertainty, placed (5% of the period) | WNS no worse than -47 ps | lane +84.7 ps; top +1.0 ps (lanes untimed: no lane Liberty yet) | `place_lane_channels`, `place_top_rework` |
| Setup at SS with global-route wires | no negative slack at sign-off | lane -204.0 ps (long write-data nets, not yet repaired) | `place_lane_channels` |
| Hold at SS and FF, 8 ps | no negative slack | not measured on the committed flow; -26.9 ps on a trial route after one ECO round | `route_first_lane_trial_eco` |
| Excluded cells at any level | 0 | 0 at both levels (synthesized and placed) | placed reports |
| SLVT share, each level | at most 28% | lane 0%, top under 1% (placed) | placed reports |
| Scan chains | at most 250 flops | lane 36 chains of at most 220 (stitched in a trial); top not stitched | `route_first_lane` |
| Static IR drop | lane 0.6%, top 1.4% | not measured | |
| Lane cells (estimate) | about 26,000 | 46,482, 7,903 flops | `place_lane_channels` |
| Top cells of its own (estimate) | about 16,000 | 47,857 (44,571 logic cells against the sign-off's bar of 48,000) | `synth_top_rework` |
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
| `make checks` | The project's own checks on final layouts |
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
  placed with zero excluded cells; placed timing at SS is within 5% of the
  period at both levels (the top without lane timing views); `signoff run --early` passes at both levels.

Open:
- The lane's long write-data nets need repair on global-route parasitics,
  and its global route still overflows.
- Clock trees at the top, routing, GDS, hand-off views, flat timing, scan
  shift on final netlists, IR drop, and every layout, timing and deck check
  of the sign-off.
- The per-lane B-response counting of the completion queue is checked by the
  testbench only, not by the Murphi models.
