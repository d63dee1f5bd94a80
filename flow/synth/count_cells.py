#!/usr/bin/env python3
"""Count a synthesized netlist's cells by kind and Vt, against the approved list."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def read_modules(path):
    modules = {}
    current = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            current = Counter()
            modules[words[1].split("(")[0]] = current
        elif words[0] == "endmodule":
            current = None
        elif current is not None and words[0] not in KEYWORDS:
            match = INSTANCE.match(line)
            if match:
                current[match.group(1)] += 1
    return modules


def flatten(modules, name):
    cells = Counter()
    for master, count in modules[name].items():
        if master in modules:
            for leaf, leaf_count in flatten(modules, master).items():
                cells[leaf] += count * leaf_count
        else:
            cells[master] += count
    return cells


def kind_of(master):
    if "_ASAP7_75t_" not in master:
        return "macro"
    name = master.split("_ASAP7_75t_")[0]
    if name.startswith(("DFF", "SDF")):
        return "flop"
    if name.startswith(("DHL", "DLL")):
        return "latch"
    if name.startswith("ICG"):
        return "clock gate"
    if name.startswith("BUF"):
        return "buffer"
    if name.startswith(("INV", "CKINV")):
        return "inverter"
    if name.startswith("TIE"):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--approved", type=Path, default=Path("flow/cells/approved_cells.txt"))
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    approved = {line.strip() for line in args.approved.read_text().splitlines() if line.strip() and not line.startswith("#")}
    modules = read_modules(args.netlist)
    if args.top not in modules:
        print(f"count_cells: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 1
    cells = flatten(modules, args.top)

    kinds = Counter()
    flavours = Counter()
    for master, count in cells.items():
        kinds[kind_of(master)] += count
        if "_ASAP7_75t_" in master:
            flavours[VT_NAMES.get(master.split("_ASAP7_75t_")[1], "other")] += count
    standard = sum(flavours.values())
    excluded = {master: count for master, count in cells.items() if "_ASAP7_75t_" in master and master not in approved}

    lines = [f"{args.top}: {args.netlist}", ""]
    lines.append(f"{'standard cells':32s}{standard:>8d}")
    for kind in ("flop", "latch", "clock gate", "logic", "inverter", "buffer", "tie"):
        lines.append(f"  {kind:30s}{kinds[kind]:>8d}")
    lines.append(f"{'without buffers':32s}{standard - kinds['buffer']:>8d}")
    lines.append(f"{'logic without buffers':32s}{standard - kinds['buffer'] - kinds['flop'] - kinds['latch'] - kinds['clock gate']:>8d}")
    lines.append("")
    for flavour in ("LVT", "RVT", "SLVT", "other"):
        share = 100.0 * flavours[flavour] / standard if standard else 0.0
        lines.append(f"{flavour:32s}{flavours[flavour]:>8d}{share:>8.1f} %")
    lines.append("")
    for master, count in sorted(cells.items()):
        if kind_of(master) == "macro":
            lines.append(f"{'macro ' + master:32s}{count:>8d}")
    lines.append(f"{'cells not on the approved list':32s}{sum(excluded.values()):>8d}")
    for master, count in sorted(excluded.items()):
        lines.append(f"  {master:30s}{count:>8d}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.write_text(text)
    return 1 if excluded else 0


if __name__ == "__main__":
    sys.exit(main())
