#!/usr/bin/env python3
"""Hand-off folder of one level: every view present, not empty, and of its format."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = {"func": "0", "shift": "1"}
SUPPLIES = ("VDD", "VSS")
DECLARATION_END = re.compile(r"\s*(wire|reg|assign|supply[01])\b")
INSTANCE = re.compile(r"\s*(?!(input|output|inout|module)\b)[\w\\$]\S*\s+\\?\S+\s*\(")


class ViewError(Exception):
    pass


def expected_views(level, lane):
    views = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_pins.txt",
             f"cell_report/{level}.txt", f"cell_report/{level}.csv"]
    views += [f"{level}_{corner}.spef" for corner in CORNERS]
    views += [f"{level}_{corner}_clocks.rpt" for corner in CORNERS]
    views += [f"{level}_{mode}.sdc" for mode in MODES]
    if lane is None:
        views += [f"{level}_{corner}.lib" for corner in CORNERS]
        views.append(f"{level}.top_obs")
    return views


def lines(path):
    with open(path, errors="replace") as handle:
        yield from handle


def module_ports(path, module):
    """Port bits of a module, from the declarations ahead of its first wire or instance."""
    header = []
    inside = False
    for line in lines(path):
        if not inside:
            inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
        if inside:
            if DECLARATION_END.match(line) or INSTANCE.match(line):
                break
            header.append(line)
    if not inside:
        raise ViewError(f"no module {module}")
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              "".join(header)):
        count = 1
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            count = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip().lstrip("\\")] = (direction, count)
    if not ports:
        raise ViewError(f"module {module} has no ports")
    return ports


def check_netlist(path, level, lane, copies, ports):
    text = path.read_text(errors="replace")
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    summary = f"modules {' '.join(modules)}, {sum(count for _, count in ports.values())} port bits"
    if lane is not None:
        if lane not in modules:
            raise ViewError(f"no module {lane}: the lane must come with the top")
        found = len(re.findall(rf"^\s*{re.escape(lane)}\s+\S+\s*\(", text, re.M))
        if found != copies:
            raise ViewError(f"{found} instances of {lane}, not {copies}")
        summary += f", {found} instances of {lane}"
    return summary


def check_lef(path, level, ports):
    text = path.read_text(errors="replace")
    if not re.search(rf"^MACRO {re.escape(level)}\s*$", text, re.M):
        raise ViewError(f"no MACRO {level}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ViewError("no SIZE")
    pins = set(re.findall(r"^\s*PIN\s+(\S+)\s*$", text, re.M))
    missing = [name for name in SUPPLIES if name not in pins]
    if missing:
        raise ViewError(f"no supply pin {' '.join(missing)}")
    signal_bits = sum(count for _, count in ports.values())
    signal_pins = len(pins) - len(SUPPLIES)
    if signal_pins != signal_bits:
        raise ViewError(f"{signal_pins} signal pins against {signal_bits} port bits of the netlist")
    if "OBS" not in text:
        raise ViewError("no obstructions")
    return f"{size.group(1)} x {size.group(2)} um, {signal_pins} signal pins and {' '.join(SUPPLIES)}"


def check_liberty(path, level, ports):
    text = path.read_text(errors="replace")
    if not re.search(rf"\bcell\s*\(\s*\"?{re.escape(level)}\"?\s*\)", text):
        raise ViewError(f"no cell {level}")
    pins = len(re.findall(r"^\s*pin\s*\(", text, re.M))
    buses = re.findall(r"^\s*bus\s*\(\s*\"?([^\")\s]+)", text, re.M)
    arcs = len(re.findall(r"^\s*timing\s*\(", text, re.M))
    if arcs == 0:
        raise ViewError("no timing arcs")
    names = set(re.findall(r"^\s*(?:pin|bus)\s*\(\s*\"?([^\")\s\[]+)", text, re.M))
    absent = sorted(name for name in ports if name not in names)
    if absent:
        raise ViewError(f"{len(absent)} ports without a pin, first {' '.join(absent[:5])}")
    return f"{pins} pins, {len(buses)} buses, {arcs} timing groups"


def check_spef(path, level):
    design = None
    nets = 0
    for line in lines(path):
        if design is None and line.startswith("*DESIGN"):
            design = line.split(None, 1)[1].strip().strip('"')
        elif line.startswith("*D_NET"):
            nets += 1
    if design != level:
        raise ViewError(f"design {design}, not {level}")
    if nets == 0:
        raise ViewError("no *D_NET")
    return f"{nets} nets"


def check_sdc(path, level, mode):
    clocks = []
    case = None
    for line in lines(path):
        found = re.match(r"create_clock -name (\S+) -period ([\d.]+)", line)
        if found:
            clocks.append(f"{found.group(1)} {float(found.group(2)):g} ps")
        found = re.match(r"set_case_analysis (\S+) \[get_ports \{scan_en\}\]", line)
        if found:
            case = found.group(1)
    if not clocks:
        raise ViewError("no create_clock")
    if case != MODES[mode]:
        raise ViewError(f"scan_en held at {case}, not {MODES[mode]} as the {mode} mode needs")
    return f"{', '.join(clocks)}, scan_en {case}"


def check_pins(path, ports):
    rows = [line.split() for line in list(lines(path))[1:] if line.strip()]
    signal = {row[0] for row in rows if row[2] == "signal"}
    supplies = {row[0] for row in rows if row[2] in ("power", "ground")}
    bits = sum(count for _, count in ports.values())
    if len(signal) != bits:
        raise ViewError(f"{len(signal)} signal pins against {bits} port bits")
    if set(SUPPLIES) - supplies:
        raise ViewError("supply pins missing")
    inside = [row[0] for row in rows if row[2] == "signal" and row[3] == "core"]
    if inside:
        raise ViewError(f"{len(inside)} signal pins away from the edges, first {inside[0]}")
    edges = sorted({row[3] for row in rows if row[2] == "signal"})
    return f"{len(signal)} signal pins on {' '.join(edges)}, {len(rows) - len(signal)} supply shapes"


def check_clocks(path):
    text = path.read_text(errors="replace")
    found = re.search(r"^clk\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", text, re.M)
    if not found or int(found.group(1)) == 0:
        raise ViewError("no clk registers")
    return f"clk {found.group(1)} registers, mean {found.group(3)} ps"


def check_cell_report(path):
    last = path.read_text(errors="replace").strip().splitlines()[-1]
    if not last.startswith("CELL_REPORT PASS"):
        raise ViewError(last)
    return last.split(": ", 1)[1]


def check_obstructions(path):
    rows = [line.split() for line in lines(path) if line.strip()]
    bad = [row for row in rows if len(row) != 5 or not re.match(r"M\d$", row[0])]
    if not rows or bad:
        raise ViewError("not a list of layer and rectangle")
    layers = sorted({row[0] for row in rows})
    return f"{len(rows)} shapes on {' '.join(layers)}"


def check_gds(path, level, lane, copies, allowed_empty):
    try:
        import klayout.db as kdb
    except ImportError:
        raise ViewError("the klayout Python module is needed to read GDS")
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise ViewError(f"top cells {' '.join(tops) or 'none'}, not {level} alone")
    top = layout.cell(level)
    if top.bbox().empty():
        raise ViewError(f"{level} holds no shapes")
    summary = f"{layout.cells()} cells, outline {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um"
    if lane is not None:
        cell = layout.cell(lane)
        if cell is None:
            raise ViewError(f"no cell {lane}")
        if cell.bbox().empty() or cell.child_cells() == 0:
            raise ViewError(f"{lane} is an empty cell: the lane's layout was not merged")
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == lane)
        if placed != copies:
            raise ViewError(f"{placed} placements of {lane}, not {copies}")
        summary += f", {placed} placements of {lane} with its layout"
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.bbox().empty() or (cell.child_cells() == 0 and cell.is_empty()))
    unexpected = [name for name in empty if not re.fullmatch(allowed_empty, name)]
    if unexpected:
        raise ViewError(f"empty cells {' '.join(unexpected[:5])}")
    if empty:
        summary += f"; empty by design: {' '.join(empty)}"
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--lane", help="partition that the level places, whose module and layout must come with it")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--empty-cells", default="fakeram_256x128",
                        help="cells allowed to have no layout, as a regular expression")
    args = parser.parse_args()

    # The level's ports, which the abstract, the Liberty and the pin list must match
    netlist = args.folder / f"{args.level}.v"
    try:
        ports = module_ports(netlist, args.level) if netlist.is_file() else None
        port_error = None if ports else f"{netlist} is missing"
    except ViewError as error:
        ports, port_error = None, f"{netlist}: {error}"

    results = []
    for view in expected_views(args.level, args.lane):
        path = args.folder / view
        try:
            if not path.is_file():
                raise ViewError("missing")
            if path.stat().st_size == 0:
                raise ViewError("empty")
            if ports is None and view.endswith((".v", ".lef", ".lib", "_pins.txt")):
                raise ViewError(f"not checked, since the ports are unknown ({port_error})")
            if view.endswith(".v"):
                summary = check_netlist(path, args.level, args.lane, args.copies, ports)
            elif view.endswith(".lef"):
                summary = check_lef(path, args.level, ports)
            elif view.endswith(".lib"):
                summary = check_liberty(path, args.level, ports)
            elif view.endswith(".spef"):
                summary = check_spef(path, args.level)
            elif view.endswith(".sdc"):
                summary = check_sdc(path, args.level, view[len(args.level) + 1:-4])
            elif view.endswith("_pins.txt"):
                summary = check_pins(path, ports)
            elif view.endswith("_clocks.rpt"):
                summary = check_clocks(path)
            elif view.endswith(".top_obs"):
                summary = check_obstructions(path)
            elif view.endswith(".gds"):
                summary = check_gds(path, args.level, args.lane, args.copies, args.empty_cells)
            elif view.endswith(".txt"):
                summary = check_cell_report(path)
            else:
                summary = "present"
            results.append((view, None, summary))
        except ViewError as error:
            results.append((view, str(error), None))
        except Exception as error:
            results.append((view, f"{type(error).__name__}: {error}", None))

    for view, error, summary in results:
        print(f"  {'FAIL' if error else 'ok  '} {view}: {error or summary}")
    failed = [view for view, error, _ in results if error]
    if failed:
        print(f"HANDOFF FAIL {args.level}: {len(failed)} of {len(results)} views unusable in {args.folder}: "
              f"{' '.join(failed)}")
        return 1
    print(f"HANDOFF PASS {args.level}: {len(results)} views in {args.folder}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"HANDOFF FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
