#!/usr/bin/env python3
"""Build the approved ASAP7 cell set and its run-time Liberty and LEF views."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNERS = ("SS", "TT", "FF")
LIBERTY_PARTS = (
    "AO_{vt}_{corner}_nldm_211120.lib.gz",
    "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "OA_{vt}_{corner}_nldm_211120.lib.gz",
    "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
    "SEQ_{vt}_{corner}_nldm_220123.lib",
)
LEF_NAME = "asap7sc7p5t_28_{flavour}_1x_220121a.lef"
NETLIST_NAME = "asap7sc7p5t_28_{flavour}.cdl"

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPOUND = re.compile(r"^(AOI?\d|OAI?\d|A2O1A1|O2A1O1|MAJ|FA|HA)")
REGULAR_COMPOUND = re.compile(r"^(AO|OA)I?(\d+)x")
FRACTIONAL = re.compile(r"x\d*p\d+[A-Za-z]*$")
CLOCK_CELL = re.compile(r"^(ICG|CK)")
SEQUENTIAL_GROUP = re.compile(r"^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell")
CELL_GROUP = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
STACK_LIMIT = 3

RULES = {
    "fractional": "fractional drive",
    "stack": f"compound gate with {STACK_LIMIT} or more devices in series",
    "slvt_sequential": "SLVT sequential or clock cell",
}


class CellListError(Exception):
    pass


def base_name(cell):
    return cell.rsplit("_ASAP7_75t_", 1)[0]


def flavour_of(cell):
    return cell.rsplit("_ASAP7_75t_", 1)[1]


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def write_text(path, text):
    if path.suffix == ".gz":
        # mtime 0 keeps the compressed files identical from run to run
        with open(path, "wb") as raw, gzip.GzipFile(fileobj=raw, mode="wb", mtime=0, filename="") as packed:
            packed.write(text.encode())
    else:
        path.write_text(text)


def read_netlists(path):
    cells = {}
    devices = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or line.startswith("*"):
            continue
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            devices = []
            cells[words[1]] = {"ports": words[2:], "devices": devices}
        elif keyword == ".ENDS":
            devices = None
        elif devices is not None and keyword.startswith("M"):
            drain, gate, source, _bulk, model = words[1:6]
            kind = "n" if model.lower().startswith("n") else "p"
            devices.append((kind, drain, gate, source))
    return cells


def series_stack(netlist, kind):
    """Longest chain of one device kind from its rail to a stage node."""
    rail = "VSS" if kind == "n" else "VDD"
    rails = {"VDD", "VSS"}
    gates = {gate for _, _, gate, _ in netlist["devices"]}
    diffusion = {}
    for device_kind, drain, _, source in netlist["devices"]:
        diffusion.setdefault(drain, set()).add(device_kind)
        diffusion.setdefault(source, set()).add(device_kind)

    # A stage node is a port, a gate input or the meeting point of both networks
    def is_stage(node):
        return node in netlist["ports"] or node in gates or len(diffusion.get(node, ())) > 1

    edges = {}
    for device_kind, drain, _, source in netlist["devices"]:
        if device_kind == kind and drain != source:
            edges.setdefault(drain, []).append(source)
            edges.setdefault(source, []).append(drain)

    def longest(node, visited):
        best = None
        for other in edges.get(node, ()):
            if other in visited or other in rails:
                continue
            if is_stage(other):
                length = 1
            else:
                rest = longest(other, visited | {other})
                length = None if rest is None else rest + 1
            if length is not None and (best is None or length > best):
                best = length
        return best

    return longest(rail, {rail}) or 0


def expected_stack(cell):
    match = REGULAR_COMPOUND.match(base_name(cell))
    if not match:
        return None
    groups = [int(digit) for digit in match.group(2)]
    return max(max(groups), len(groups))


def liberty_cells(path):
    cells = {}
    current = None
    with open_text(path) as handle:
        for line in handle:
            match = CELL_GROUP.match(line)
            if match:
                current = match.group(1)
                cells[current] = False
            elif current and SEQUENTIAL_GROUP.search(line):
                cells[current] = True
    return cells


def filter_liberty(text, keep):
    kept = []
    depth = 0
    quoted = False
    skipping = False
    for line in text.splitlines(keepends=True):
        if not skipping and not quoted:
            match = CELL_GROUP.match(line)
            skipping = bool(match) and match.group(1) not in keep
        # Quoted strings such as a statetable's table run over several lines
        for character in line:
            if character == '"':
                quoted = not quoted
            elif not quoted and character == "{":
                depth += 1
            elif not quoted and character == "}":
                depth -= 1
        if skipping:
            skipping = depth > 1
            continue
        kept.append(line)
    return "".join(kept)


def lef_macros(text):
    return re.findall(r"^MACRO\s+(\S+)", text, re.M)


def filter_lef(text, keep):
    kept = []
    skipping = None
    for line in text.splitlines(keepends=True):
        words = line.split()
        if skipping is None and len(words) == 2 and words[0] == "MACRO" and words[1] not in keep:
            skipping = words[1]
        if skipping is not None:
            if words == ["END", skipping]:
                skipping = None
            continue
        kept.append(line)
    return "".join(kept)


def classify(platform, netlist_dir):
    lef_dir = platform / "lef"
    lib_dir = platform / "lib" / "NLDM"
    cells = {}
    problems = []

    for flavour, vt in FLAVOURS.items():
        lef_cells = lef_macros((lef_dir / LEF_NAME.format(flavour=flavour)).read_text())
        netlists = read_netlists(netlist_dir / NETLIST_NAME.format(flavour=flavour))

        # Liberty of every corner must hold the same logic cells
        logic = None
        sequential = {}
        for corner in CORNERS:
            found = {}
            for part in LIBERTY_PARTS:
                found.update(liberty_cells(lib_dir / ("asap7sc7p5t_" + part.format(vt=vt, corner=corner))))
            if logic is None:
                logic = set(found)
                sequential = found
            elif set(found) != logic:
                problems.append(f"{vt} {corner}: Liberty cells differ from the SS corner")

        for cell in lef_cells:
            name = base_name(cell)
            rules = []
            if PHYSICAL.match(name):
                cells[cell] = rules
                continue
            if cell not in logic:
                problems.append(f"{cell}: in the LEF but in no Liberty file")
                continue
            if cell not in netlists:
                problems.append(f"{cell}: no transistor netlist, so its stacks can't be counted")
                continue

            stacks = [series_stack(netlists[cell], kind) for kind in "np"]
            stack = max(stacks)
            if COMPOUND.match(name):
                if min(stacks) == 0:
                    problems.append(f"{cell}: no path from the output to a rail in its netlist")
                expected = expected_stack(cell)
                if expected is not None and expected != stack:
                    problems.append(f"{cell}: {stack} devices in series in its netlist, {expected} expected from its name")

            if FRACTIONAL.search(name):
                rules.append("fractional")
            if COMPOUND.match(name) and stack >= STACK_LIMIT:
                rules.append("stack")
            if flavour == "SL" and (sequential[cell] or CLOCK_CELL.match(name)):
                rules.append("slvt_sequential")
            cells[cell] = rules

        for cell in sorted(logic - set(lef_cells)):
            problems.append(f"{cell}: in Liberty but not in the LEF")

    if problems:
        raise CellListError("\n".join(problems))
    return cells


def write_views(platform, out_dir, approved):
    lib_out = out_dir / "lib"
    lef_out = out_dir / "lef"
    lib_out.mkdir(parents=True, exist_ok=True)
    lef_out.mkdir(parents=True, exist_ok=True)
    seen = set()

    for flavour, vt in FLAVOURS.items():
        for corner in CORNERS:
            for part in LIBERTY_PARTS:
                name = "asap7sc7p5t_" + part.format(vt=vt, corner=corner)
                with open_text(platform / "lib" / "NLDM" / name) as handle:
                    text = filter_liberty(handle.read(), approved)
                write_text(lib_out / name, text)
                written = liberty_cells(lib_out / name)
                stray = set(written) - approved
                if stray:
                    raise CellListError(f"{name}: kept cells that are not approved: {sorted(stray)}")
                seen.update(written)

        name = LEF_NAME.format(flavour=flavour)
        text = filter_lef((platform / "lef" / name).read_text(), approved)
        (lef_out / name).write_text(text)
        written = set(lef_macros(text))
        if written - approved:
            raise CellListError(f"{name}: kept macros that are not approved: {sorted(written - approved)}")
        missing = {cell for cell in approved if flavour_of(cell) == flavour} - written
        if missing:
            raise CellListError(f"{name}: lost approved macros: {sorted(missing)}")

    missing = {cell for cell in approved if not PHYSICAL.match(base_name(cell))} - seen
    if missing:
        raise CellListError(f"approved cells missing from the written Liberty: {sorted(missing)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--netlists", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7" / "netlist")
    parser.add_argument("--out", type=Path, default=Path("build/cells"))
    parser.add_argument("--list", type=Path, default=Path("flow/cells/approved_cells.txt"))
    args = parser.parse_args()

    try:
        cells = classify(args.platform, args.netlists)
        approved = {cell for cell, rules in cells.items() if not rules}
        write_views(args.platform, args.out, approved)
    except CellListError as error:
        print(f"make_cell_list: {error}", file=sys.stderr)
        return 1

    # Removed cells and their rules, for the record
    removed = {cell: rules for cell, rules in cells.items() if rules}
    with open(args.out / "removed_cells.txt", "w") as handle:
        for cell in sorted(removed):
            handle.write(f"{cell} {','.join(removed[cell])}\n")

    header = "# Generated by flow/cells/make_cell_list.py from the installed ASAP7 kit. Do not edit.\n"
    args.list.write_text(header + "".join(f"{cell}\n" for cell in sorted(approved)))

    print(f"kit cells: {len(cells)}")
    for rule, text in RULES.items():
        print(f"removed, {text}: {sum(rule in rules for rules in removed.values())}")
    print(f"removed in all: {len(removed)}")
    print(f"approved: {len(approved)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
