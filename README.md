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

**The design is not signed off.** Both levels are synthesized and placed; the
lane is being carried through clock tree and routing. What is closed and open
is listed below, and every miss stands in `signoff/pending`.

## Targets and results

Figures come from the runs named in `runs/runs.csv`, at commit FIGURES_COMMIT.

| Target | Specification | Measured | Run |
|---|---|---|---|
| AES-128-GCM throughput, eight lanes | at least 108.0 Gb/s | 108.34 Gb/s | bench run `workload` under `signoff run --only bench` |
| Setup at SS, 5% OCV, 28 ps uncertainty | no negative slack | lane placed WNS +37.8 ps; top placed WNS -52.4 ps | `place_first_lane`, `place_first_top` |
| Hold at SS and FF, 8 ps | no negative slack | not yet measured on a built clock tree | |
| Excluded cells at any level | 0 | 0 in both placed levels | placed reports |
| SLVT share, each level | at most 28% | lane 0%, top 0% (placed) | placed reports |
| Scan chains | at most 250 flops | not yet stitched | |
| Static IR drop | 0.6% lane, 1.4% top | not yet measured | |
| Lane cells (estimate) | about 26,000 | 44,205 synthesized | `synth_first` |
| Top cells of its own (estimate) | about 16,000 | 58,054 synthesized | `synth_first` |

## Using the repository

The project needs these tools on the machine: the `signoff` command (the
project's sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with its ASAP7 platform, Yosys with the slang front end, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with the `cryptography`
package, and Rumur for the ordering models. `.ci/run` installs the Python and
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
- Interface, specification and review table.
- Ordering protocol model-checked (two Murphi models, `make model`).
- Whole RTL at full size; the top-level testbench passes all twelve runs on
  RTL at both levels; line and branch coverage over 90%.
- Approved cell list and constraints by mode; both levels synthesized with
  `GHASH_DIGIT` = 16 and placed.

Open:
- Mutants: the top's draw catches 25 of 30 over all modules (bar 26).
- Top setup at placement is 5 ps short of the 5% target, and the top's own
  cell count is over the size limit of the sign-off.
- Clock trees, routing, GDS, hand-off views and every layout, timing and deck
  check of the sign-off.
