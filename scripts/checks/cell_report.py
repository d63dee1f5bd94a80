#!/usr/bin/env python3
"""Instances of one level by cell and Vt, against the approved cell list."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_NAMES = ("FILLER", "TAPCELL", "DECAP")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\(", re.S)
NAMES_LISTED = 10


class ReportError(Exception):
    pass


def read_approved(path):
    if not path.is_file():
        raise ReportError(f"approved cell list {path} not found")
    names = set()
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.add(line)
    if not names:
        raise ReportError(f"approved cell list {path} is empty")
    return names


def read_odb(path):
    try:
        import odb
    except ImportError:
        raise ReportError("an .odb needs openroad -python")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ReportError(f"{path} holds no block")
    instances = []
    for instance in chip.getBlock().getInsts():
        master = instance.getMaster()
        instances.append((instance.getName(), master.getName(), master.getType(), master.isBlock()))
    return instances


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_verilog_modules(path):
    text = strip_comments(path.read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        # Drop the port list, then split the body into statements
        body = body.split(";", 1)[1] if ";" in body else ""
        cells = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split()[0]
            if first in DECLARATIONS:
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise ReportError(f"{path}: module {name}: unparsed statement '{statement[:80]}'")
            cells.append((found.group(2), found.group(1)))
        modules[name] = cells
    if not modules:
        raise ReportError(f"{path}: no module found")
    return modules


def read_verilog(path, top):
    modules = read_verilog_modules(path)
    if top not in modules:
        raise ReportError(f"{path}: module {top} not found")
    instances = []

    def expand(module, prefix):
        for instance, master in modules[module]:
            if master in modules:
                expand(master, f"{prefix}{instance}/")
            else:
                instances.append((prefix + instance, master, None, False))

    expand(top, "")
    return instances


def classify(master, master_type, is_block, macros):
    if is_block or master in macros:
        return "macro"
    if master_type in PHYSICAL_TYPES or master.startswith(PHYSICAL_NAMES):
        return "physical"
    return "logic"


def vt_of(master, kind):
    if kind == "macro":
        return "SRAM" if master.startswith("fakeram") else "partition"
    suffix = master.rsplit("_ASAP7_75t_", 1)
    if len(suffix) == 2 and suffix[1] in VT_NAMES:
        return VT_NAMES[suffix[1]]
    return "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("design", type=Path, help=".odb or Verilog netlist")
    parser.add_argument("--approved", type=Path, default=Path("flow/cells/approved_cells.txt"))
    parser.add_argument("--macros", default="fakeram_256x128,tlsrx_lane")
    parser.add_argument("--slvt-limit", type=float, default=28.0)
    parser.add_argument("--out", type=Path, default=Path("build/checks/cell_report"))
    args = parser.parse_args()

    approved = read_approved(args.approved)
    if not args.design.is_file():
        raise ReportError(f"{args.design} not found")
    if args.design.suffix == ".odb":
        instances = read_odb(args.design)
    else:
        instances = read_verilog(args.design, args.level)
    if not instances:
        raise ReportError(f"{args.design} has no instances")

    macros = set(filter(None, args.macros.split(",")))
    counts = Counter()
    kinds = {}
    excluded_names = defaultdict(list)
    for name, master, master_type, is_block in instances:
        kind = classify(master, master_type, is_block, macros)
        kinds[master] = kind
        counts[master] += 1
        if kind != "macro" and master not in approved:
            excluded_names[master].append(name)

    by_vt = Counter()
    by_kind = Counter()
    for master, count in counts.items():
        by_kind[kinds[master]] += count
        if kinds[master] == "logic":
            by_vt[vt_of(master, "logic")] += count
    logic = by_kind["logic"]
    if logic == 0:
        raise ReportError(f"{args.design} has no logic cells to count")
    slvt_pct = 100.0 * by_vt["SLVT"] / logic
    excluded = sum(len(names) for names in excluded_names.values())

    # CSV, one row per master
    args.out.mkdir(parents=True, exist_ok=True)
    csv_path = args.out / f"{args.level}.csv"
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "vt", "class", "approved", "instances"])
        for master in sorted(counts):
            kind = kinds[master]
            state = "macro" if kind == "macro" else ("yes" if master in approved else "EXCLUDED")
            writer.writerow([master, vt_of(master, kind), kind, state, counts[master]])

    # Text report
    lines = [
        f"Cell report of {args.level}",
        f"Design: {args.design}",
        f"Approved list: {args.approved} ({len(approved)} cells)",
        "",
        "The SLVT share is taken over logic cells only. Physical-only cells (fill,",
        "taps and decap) and macros are listed but not counted in it. Clock-tree,",
        "repair and hold buffers are logic cells and count like any other.",
        "",
        f"{'class':<12}{'instances':>10}",
    ]
    for kind in ("logic", "physical", "macro"):
        lines.append(f"{kind:<12}{by_kind[kind]:>10}")
    lines += ["", f"{'Vt (logic)':<12}{'instances':>10}{'share':>9}"]
    for vt in ("LVT", "RVT", "SLVT", "unknown"):
        if vt in by_vt or vt != "unknown":
            lines.append(f"{vt:<12}{by_vt[vt]:>10}{100.0 * by_vt[vt] / logic:>8.2f}%")
    lines += ["", f"{'cell':<32}{'vt':<10}{'class':<10}{'approved':<10}{'instances':>10}"]
    for master in sorted(counts, key=lambda name: (kinds[name], name)):
        kind = kinds[master]
        state = "macro" if kind == "macro" else ("yes" if master in approved else "EXCLUDED")
        lines.append(f"{master:<32}{vt_of(master, kind):<10}{kind:<10}{state:<10}{counts[master]:>10}")
    if excluded_names:
        lines += ["", "Excluded instances (first of each cell)"]
        for master, names in sorted(excluded_names.items()):
            shown = " ".join(names[:NAMES_LISTED])
            lines.append(f"{master}: {shown}{' ...' if len(names) > NAMES_LISTED else ''}")
    failures = []
    if excluded:
        failures.append(f"{excluded} excluded instances of {len(excluded_names)} cells")
    if slvt_pct > args.slvt_limit:
        failures.append(f"SLVT {slvt_pct:.2f}% over {args.slvt_limit:g}%")
    verdict = "FAIL" if failures else "PASS"
    summary = (f"CELL_REPORT {verdict} {args.level}: {logic} logic cells, "
               f"SLVT {by_vt['SLVT']} ({slvt_pct:.2f}%, limit {args.slvt_limit:g}%), "
               f"{excluded} excluded, {by_kind['physical']} physical-only, {by_kind['macro']} macros")
    if failures:
        summary += "; " + "; ".join(failures)
    lines += ["", summary]
    text_path = args.out / f"{args.level}.txt"
    text_path.write_text("\n".join(lines) + "\n")

    print(f"report: {text_path} and {csv_path}")
    print(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"CELL_REPORT FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"CELL_REPORT FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
