#!/usr/bin/env python3
"""Prove on a netlist that with scan_en low no scan input reaches a flop or a functional output."""

import argparse
import itertools
import json
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

LIBERTY_DIR = Path("build/cells/lib")
CORNER = "SS"
ICG_MODELS = Path("tb/models/icg_asap7.v")
MACROS = {"fakeram_256x128": Path("tb/models/fakeram_256x128.v")}
SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^\$_(S?DFF|ALDFF|DLATCH|SR)|^\$_FF_$")
ENABLE = "scan_en"
SCAN_INPUT = re.compile(r"^scan_in")
SCAN_OUTPUT = re.compile(r"^scan_out")
EXAMPLES = 3

# The Liberty next state of the scan flops carries the consensus term
# !D * !SI, which keeps SI in the structure even with SE low. These models
# use a plain mux instead, and every run proves them equal to the Liberty
# cells before it trusts them.
SCAN_FLOP_MODEL = """module {name} (input CLK, input D, input SE, input SI, output QN);
  reg IQN;
  always @({edge} CLK) IQN <= !(SE ? SI : D);
  assign QN = IQN;
endmodule
"""

GATES = {
    "$_BUF_": (("A",), lambda a: a),
    "$_NOT_": (("A",), lambda a: 1 - a),
    "$_AND_": (("A", "B"), lambda a, b: a & b),
    "$_NAND_": (("A", "B"), lambda a, b: 1 - (a & b)),
    "$_OR_": (("A", "B"), lambda a, b: a | b),
    "$_NOR_": (("A", "B"), lambda a, b: 1 - (a | b)),
    "$_XOR_": (("A", "B"), lambda a, b: a ^ b),
    "$_XNOR_": (("A", "B"), lambda a, b: 1 - (a ^ b)),
    "$_ANDNOT_": (("A", "B"), lambda a, b: a & (1 - b)),
    "$_ORNOT_": (("A", "B"), lambda a, b: a | (1 - b)),
    "$_MUX_": (("A", "B", "S"), lambda a, b, s: b if s else a),
    "$_NMUX_": (("A", "B", "S"), lambda a, b, s: 1 - (b if s else a)),
    "$_AOI3_": (("A", "B", "C"), lambda a, b, c: 1 - ((a & b) | c)),
    "$_OAI3_": (("A", "B", "C"), lambda a, b, c: 1 - ((a | b) & c)),
    "$_AOI4_": (("A", "B", "C", "D"), lambda a, b, c, d: 1 - ((a & b) | (c & d))),
    "$_OAI4_": (("A", "B", "C", "D"), lambda a, b, c, d: 1 - ((a | b) & (c | d))),
}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(L|R|SL)$")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(L|R|SL)$")
FLOP_OUTPUTS = ("Q", "QN")
PIN_ROLES = {"D": "data", "C": "clock", "E": "enable", "R": "reset", "S": "set", "AD": "load data", "L": "load"}


class CheckError(Exception):
    pass


def run(command, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line.strip() for line in (result.stdout + result.stderr).splitlines() if "ERROR" in line]
        detail = f": {errors[-1][:300]}" if errors else ""
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), see {log}{detail}")
    return result


def liberty_files(cells, folder):
    files = []
    for flavour in sorted({cell.rsplit("_", 1)[1] for cell in cells}):
        for part in cell_models.LIBERTY_PARTS:
            pattern = f"asap7sc7p5t_{part}_{cell_models.FLAVOURS[flavour]}_{CORNER}_nldm_*.lib*"
            found = sorted(folder.glob(pattern))
            if not found:
                raise CheckError(f"no Liberty {pattern} in {folder}")
            files.append(found[0])
    return files


def write_models(cells, work):
    """Models of the scan flops, of the clock gates that the project's file lacks and of physical cells."""
    text = ""
    have = cell_models.defined_modules([ICG_MODELS])
    for cell in sorted(cells):
        match = SCAN_FLOP.match(cell)
        if match:
            text += SCAN_FLOP_MODEL.format(name=cell, edge="posedge" if match.group(1) == "H" else "negedge")
        elif cell.startswith("ICG") and cell not in have:
            text += cell_models.ICG_MODEL.format(name=cell)
        elif cell.startswith(cell_models.PHYSICAL):
            text += f"module {cell} ();\nendmodule\n"
    models = work / "scan_models.v"
    models.write_text(text)
    return models


def prove_models(cells, libraries, models, work):
    """Prove each scan flop model equal to its Liberty cell, state for state."""
    flops = sorted(cell for cell in cells if SCAN_FLOP.match(cell))
    if not flops:
        return 0
    script = [f"read_liberty -ignore_miss_func {path}" for path in libraries if "_SEQ_" in path.name]
    script += [f"rename {cell} {cell}_liberty" for cell in flops]
    script += [f"read_verilog {models}", "proc", "techmap"]
    for cell in flops:
        # QN and the state IQN must both be matched, or the proof is empty
        script += [f"equiv_make {cell}_liberty {cell} {cell}_equiv",
                   f"select -assert-min 2 {cell}_equiv/t:$equiv",
                   f"equiv_induct {cell}_equiv",
                   f"equiv_status -assert {cell}_equiv"]
    (work / "model_proof.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(work / "model_proof.ys")], work / "model_proof.log")
    return len(flops)


def flatten(top, netlist, libraries, models, work):
    # read_liberty drops a cell without a function, such as the clock gate.
    # Unless a model below stands in for it, hierarchy -check then stops.
    script = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    script += [f"read_verilog -overwrite {models}", f"read_verilog -overwrite {ICG_MODELS}"]
    script += [f"read_verilog -lib {path}" for path in MACROS.values()]
    script += [f"read_verilog {netlist}", f"hierarchy -check -top {top}", "proc", "techmap",
               "flatten -noscopeinfo -scopename", f"write_json {work / 'flat.json'}"]
    (work / "flatten.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(work / "flatten.ys")], work / "flatten.log")
    design = json.loads((work / "flat.json").read_text())
    if top not in design["modules"]:
        raise CheckError(f"no module {top} after flattening")
    return design["modules"][top]


def evaluate(function, values):
    """Output of a gate, or None when the unknown inputs can move it."""
    unknown = [i for i, value in enumerate(values) if value is None]
    seen = set()
    for fill in itertools.product((0, 1), repeat=len(unknown)):
        trial = list(values)
        for i, value in zip(unknown, fill):
            trial[i] = value
        seen.add(function(*trial))
        if len(seen) > 1:
            return None
    return seen.pop()


def sensitive(function, values, pin):
    """True when some value of the unknown inputs lets the input at index pin move the output."""
    unknown = [i for i, value in enumerate(values) if value is None and i != pin]
    for fill in itertools.product((0, 1), repeat=len(unknown)):
        trial = list(values)
        for i, value in zip(unknown, fill):
            trial[i] = value
        trial[pin] = 0
        low = function(*trial)
        trial[pin] = 1
        if function(*trial) != low:
            return True
    return False


class Design:
    def __init__(self, module, netlist_text):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.netlist_text = netlist_text
        self.gates = {}
        self.sequential = []
        self.macros = []
        unknown = set()
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in GATES:
                self.gates[name] = cell
            elif SEQUENTIAL.match(kind):
                self.sequential.append(name)
            elif kind in MACROS:
                self.macros.append(name)
            else:
                unknown.add(kind)
        if unknown:
            raise CheckError(f"cells of unresolved type {' '.join(sorted(unknown)[:5])}")

        # Drivers and loads
        self.loads = {}
        self.drivers = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise CheckError(f"cell {name} of type {cell['type']} has no direction for pin {pin}")
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        self.drivers.setdefault(bit, []).append(name)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.port_of_bit = {}
        for port, data in self.ports.items():
            offset = data.get("offset", 0)
            for index, bit in enumerate(data["bits"]):
                label = f"{port}[{offset + index}]" if len(data["bits"]) > 1 else port
                self.port_of_bit.setdefault(bit, []).append((port, label, data["direction"]))
        self.inputs = {bit for bit, entries in self.port_of_bit.items()
                       if any(direction == "input" for _, _, direction in entries)}

        self.order = self.gate_order()

    def gate_order(self):
        """Gates in topological order. Gates on a combinational loop stay out of it and so stay unknown."""
        waiting = {}
        users = {}
        for name, cell in self.gates.items():
            count = 0
            for pin in GATES[cell["type"]][0]:
                for bit in cell["connections"][pin]:
                    for driver in self.drivers.get(bit, []):
                        if driver in self.gates:
                            count += 1
                            users.setdefault(driver, []).append(name)
            waiting[name] = count
        ready = [name for name, count in waiting.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        return order

    def undriven(self):
        used = set(self.loads)
        for bit, entries in self.port_of_bit.items():
            if any(direction == "output" for _, _, direction in entries):
                used.add(bit)
        return sorted(bit for bit in used if not isinstance(bit, str) and bit not in self.drivers
                      and bit not in self.inputs)

    def values(self, enable):
        """Three-valued constants with scan_en at the given level and every other input unknown."""
        value = {}
        for bit in self.ports[ENABLE]["bits"]:
            value[bit] = enable
        for name in self.order:
            cell = self.gates[name]
            pins, function = GATES[cell["type"]]
            inputs = [self.bit_value(cell["connections"][pin][0], value) for pin in pins]
            output = cell["connections"]["Y"][0]
            if len(self.drivers.get(output, [])) == 1:
                value[output] = evaluate(function, inputs)
        return value

    @staticmethod
    def bit_value(bit, value):
        if bit == "0":
            return 0
        if bit == "1":
            return 1
        if isinstance(bit, str):
            return None
        return value.get(bit)

    def reach(self, start, value):
        """Flops, latches, SRAM pins and functional outputs that a bit reaches through the gates."""
        hits = []
        pending = [start]
        seen = {start}
        while pending:
            bit = pending.pop()
            for port, label, direction in self.port_of_bit.get(bit, []):
                if direction == "output" and not SCAN_OUTPUT.match(port):
                    hits.append(("output", label, None))
            for name, pin in self.loads.get(bit, []):
                cell = self.cells[name]
                if name in self.gates:
                    pins, function = GATES[cell["type"]]
                    inputs = [self.bit_value(cell["connections"][p][0], value) for p in pins]
                    if not sensitive(function, inputs, pins.index(pin)):
                        continue
                    output = cell["connections"]["Y"][0]
                    if output not in seen:
                        seen.add(output)
                        pending.append(output)
                elif cell["type"] in MACROS:
                    hits.append(("macro", name, pin))
                else:
                    hits.append(("sequential", name, pin))
        return hits

    def instance_type(self, instance):
        match = re.search(rf"^\s*(\S+)\s+\\?{re.escape(instance)}\s*\(", self.netlist_text, re.M)
        return match.group(1) if match else "unknown cell"

    def describe(self, hit):
        kind, name, pin = hit
        if kind == "output":
            return f"output {name}"
        if kind == "macro":
            return f"pin {pin} of SRAM {name}"
        cell = self.cells[name]
        instance = cell.get("attributes", {}).get("scopename", name).replace(" ", ".")
        element = "latch" if cell["type"].startswith("$_DLATCH") else "flop"
        return f"the {PIN_ROLES.get(pin, pin)} of {element} {instance} ({self.instance_type(instance)})"


def scan_inputs(ports):
    bits = []
    for port, data in sorted(ports.items()):
        if SCAN_INPUT.match(port) and data["direction"] == "input":
            offset = data.get("offset", 0)
            for index, bit in enumerate(data["bits"]):
                bits.append((f"{port}[{offset + index}]" if len(data["bits"]) > 1 else port, bit))
    return bits


def read_top(top, lane, netlist, libraries, work):
    """The top flattened down to the kit cells, with the lane and the SRAMs as black boxes."""
    script = [f"read_liberty -lib {path}" for path in libraries]
    script += [f"read_verilog -lib {path}" for path in MACROS.values()]
    script += [f"read_verilog {netlist}", f"hierarchy -top {top}", "setattr -mod -unset keep_hierarchy",
               "flatten -noscopeinfo", f"write_json {work / 'top.json'}"]
    (work / "read_top.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(work / "read_top.ys")], work / "read_top.log")
    design = json.loads((work / "top.json").read_text())
    if top not in design["modules"]:
        raise CheckError(f"no module {top} in {netlist}")
    if lane in design["modules"]:
        raise CheckError(f"{netlist} defines {lane}, which must stay a black box")
    return design["modules"][top]


class TopNetlist:
    def __init__(self, module, lane):
        self.cells = module["cells"]
        unknown = set()
        for cell in self.cells.values():
            kind = cell["type"]
            if kind != lane and kind not in MACROS and not (KIT_CELL.match(kind) and "port_directions" in cell):
                unknown.add(kind)
        if unknown:
            raise CheckError(f"cells of unknown type {' '.join(sorted(unknown)[:5])}")

        # Drivers and loads
        # The lane has no definition here. Its scan_out pins count as drivers
        # and every other lane pin as a load, whatever its direction.
        self.drivers = {}
        self.loads = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if cell["type"] == lane:
                    output = SCAN_OUTPUT.match(pin) is not None
                elif pin in directions:
                    output = directions[pin] == "output"
                else:
                    raise CheckError(f"cell {name} of type {cell['type']} has no direction for pin {pin}")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    entry = (name, pin, index)
                    if output or directions.get(pin) == "inout":
                        self.drivers.setdefault(bit, []).append(entry)
                    if not output or directions.get(pin) == "inout":
                        self.loads.setdefault(bit, []).append(entry)
        self.port_widths = {port: len(data["bits"]) for port, data in module["ports"].items()}
        for port, data in module["ports"].items():
            offset = data.get("offset", 0)
            for index, bit in enumerate(data["bits"]):
                if isinstance(bit, str):
                    continue
                entry = (None, port, offset + index)
                if data["direction"] != "output":
                    self.drivers.setdefault(bit, []).append(entry)
                if data["direction"] != "input":
                    self.loads.setdefault(bit, []).append(entry)

    def label(self, entry):
        name, pin, index = entry
        if name is None:
            return f"port {pin}[{index}]" if self.port_widths[pin] > 1 or index else f"port {pin}"
        cell = self.cells[name]
        width = len(cell["connections"][pin])
        return f"{name}/{pin}{f'[{index}]' if width > 1 else ''} ({cell['type']})"

    def forward(self, start, source):
        """Loads beyond buffers and inverters, or a reason why the walk stops."""
        found = []
        pending = [(start, source)]
        seen = {start}
        while pending:
            bit, driver = pending.pop()
            others = [entry for entry in self.drivers.get(bit, []) if entry != driver]
            if others:
                return None, f"its net is also driven by {self.label(others[0])}"
            for entry in self.loads.get(bit, []):
                name = entry[0]
                if name is not None and PASS_THROUGH.match(self.cells[name]["type"]):
                    for index, output in enumerate(self.cells[name]["connections"]["Y"]):
                        if output not in seen:
                            seen.add(output)
                            pending.append((output, (name, "Y", index)))
                else:
                    found.append(entry)
        return found, None

    def stage(self, instance, pin, index, bit):
        """Stage flops behind one lane scan_out bit, or a reason to fail."""
        origin = f"{instance}/{pin}[{index}]" if len(self.cells[instance]["connections"][pin]) > 1 else f"{instance}/{pin}"
        loads, problem = self.forward(bit, (instance, pin, index))
        if problem:
            return origin, [], problem
        if not loads:
            return origin, [], "has no load"
        flops = []
        for entry in loads:
            name, load_pin, _ = entry
            if name is None or not FLOP.match(self.cells[name]["type"]) or load_pin != "D":
                return origin, [], f"reaches {self.label(entry)}"
            flops.append(name)
        for flop in flops:
            connections = self.cells[flop]["connections"]
            outputs = [(p, b) for p in FLOP_OUTPUTS if p in connections for b in connections[p]
                       if not isinstance(b, str)]
            if not outputs:
                return origin, flops, f"reaches stage flop {flop}, whose output is unconnected"
            for flop_pin, flop_bit in outputs:
                ports, problem = self.forward(flop_bit, (flop, flop_pin, 0))
                if problem:
                    return origin, flops, f"reaches stage flop {flop}, and {problem}"
                if not ports:
                    return origin, flops, f"reaches stage flop {flop}, whose {flop_pin} has no load"
                for entry in ports:
                    if entry[0] is not None or not SCAN_OUTPUT.match(entry[1]):
                        return origin, flops, f"reaches stage flop {flop}, whose {flop_pin} reaches {self.label(entry)}"
        return origin, flops, None


def lane_outputs(args, work, started):
    cells = cell_models.used_cells([args.netlist])
    libraries = liberty_files(cells, args.liberty)
    top = TopNetlist(read_top(args.level, args.lane_outputs, args.netlist, libraries, work), args.lane_outputs)

    # Walk from every lane scan_out bit
    lanes = sorted(name for name, cell in top.cells.items() if cell["type"] == args.lane_outputs)
    if not lanes:
        raise CheckError(f"no instance of {args.lane_outputs} in {args.level}")
    failures = []
    report = []
    count = 0
    for instance in lanes:
        pins = sorted(pin for pin in top.cells[instance]["connections"] if SCAN_OUTPUT.match(pin))
        if not pins:
            failures.append(f"{instance} has no scan_out pin")
            continue
        for pin in pins:
            if not top.cells[instance]["connections"][pin]:
                count += 1
                failures.append(f"{instance}/{pin} is unconnected")
                report.append(f"{instance}/{pin}: unconnected")
                continue
            for index, bit in enumerate(top.cells[instance]["connections"][pin]):
                count += 1
                if isinstance(bit, str):
                    label = f"{instance}/{pin}[{index}]"
                    failures.append(f"{label} is unconnected")
                    report.append(f"{label}: unconnected")
                    continue
                origin, flops, problem = top.stage(instance, pin, index, bit)
                if problem:
                    failures.append(f"{origin} {problem}")
                report.append(f"{origin}: {problem or 'stage flops ' + ' '.join(flops)}")

    # Every lane must show the same scan_out pins and widths
    shapes = {}
    for instance in lanes:
        connections = top.cells[instance]["connections"]
        shape = tuple(sorted((pin, len(bits)) for pin, bits in connections.items() if SCAN_OUTPUT.match(pin)))
        shapes.setdefault(shape, []).append(instance)
    if len(shapes) > 1:
        failures.append("the lanes differ in their scan_out pins, " + ", ".join(
            f"{names[0]} has {' '.join(f'{pin}[{width}]' for pin, width in shape) or 'none'}"
            for shape, names in list(shapes.items())[:EXAMPLES]))

    elapsed = time.monotonic() - started
    summary = [f"level {args.level}, netlist {args.netlist}, lane {args.lane_outputs}",
               f"{len(top.cells)} cells after flattening, {len(lanes)} lanes, {count} lane scan outputs",
               f"{elapsed:.0f} s"]
    (work / "report.txt").write_text("\n".join(summary + report) + "\n")

    if failures:
        print(f"SCAN_ISOLATION FAIL {args.level}: {len(failures)} fault{'s' if len(failures) > 1 else ''} among {count} lane scan outputs, "
              + "; ".join(failures[:EXAMPLES]))
        return 1
    print(f"SCAN_ISOLATION PASS {args.level}: {count} lane scan outputs reach only scan_out ports through one stage flop")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--liberty", type=Path, default=LIBERTY_DIR, help="folder of the cells' Liberty files")
    parser.add_argument("--lane-outputs", metavar="CELL",
                        help="prove instead that the scan_out pins of this black-box lane reach only scan_out ports "
                             "through one stage flop")
    args = parser.parse_args()

    def on_alarm(signum, frame):
        raise CheckError(f"timed out after {args.timeout} s")

    signal.signal(signal.SIGALRM, on_alarm)
    signal.alarm(args.timeout)
    started = time.monotonic()
    work = args.out or Path("build/checks/scan_isolation") / args.level
    work.mkdir(parents=True, exist_ok=True)
    if not args.netlist.is_file():
        raise CheckError(f"{args.netlist} not found")
    for path in [ICG_MODELS] + list(MACROS.values()):
        if not path.is_file():
            raise CheckError(f"{path} not found")
    if args.lane_outputs:
        return lane_outputs(args, work, started)

    # Models and their proof
    cells = cell_models.used_cells([args.netlist])
    libraries = liberty_files(cells, args.liberty)
    models = write_models(cells, work)
    proven = prove_models(cells, libraries, models, work)

    # Flat netlist
    netlist_text = args.netlist.read_text()
    design = Design(flatten(args.level, args.netlist, libraries, models, work), netlist_text)
    if ENABLE not in design.ports or design.ports[ENABLE]["direction"] != "input":
        raise CheckError(f"no input port {ENABLE}")
    inputs = scan_inputs(design.ports)
    if not inputs:
        raise CheckError("no scan_in input port")
    loose = design.undriven()
    if loose:
        names = [name for name, data in design.netnames.items() if loose[0] in data["bits"]]
        first = names[0] if names else loose[0]
        raise CheckError(f"{len(loose)} net{'s' if len(loose) > 1 else ''} in use without a driver, first {first}")

    # Cones with scan_en low
    functional = design.values(0)
    resolved = sum(1 for name in design.order if design.gates[name]["type"] == "$_MUX_"
                   and design.bit_value(design.gates[name]["connections"]["S"][0], functional) is not None)
    leaks = []
    report = []
    for label, bit in inputs:
        hits = design.reach(bit, functional)
        report.append(f"{label}: {len(hits)} functional sinks with {ENABLE} at 0")
        if hits:
            leaks.append((label, hits))
            report += [f"  {design.describe(hit)}" for hit in hits[:20]]

    # Cones with scan_en high
    # Every scan input must still reach a flop here. Otherwise a netlist or a
    # model that cuts the scan inputs off everywhere would pass unseen.
    shifting = design.values(1)
    silent = []
    for label, bit in inputs:
        flops = [hit for hit in design.reach(bit, shifting) if hit[0] == "sequential"]
        report.append(f"{label}: {len(flops)} flops with {ENABLE} at 1")
        if not flops:
            silent.append(label)

    elapsed = time.monotonic() - started
    summary = [f"level {args.level}, netlist {args.netlist}",
               f"{len(design.cells)} cells after flattening, {len(design.sequential)} flops and latches, "
               f"{len(design.macros)} SRAMs, {len(design.gates) - len(design.order)} gates on combinational loops",
               f"{proven} scan flop models proven equal to Liberty",
               f"{resolved} muxes with a constant select at {ENABLE} 0",
               f"{elapsed:.0f} s"]
    (work / "report.txt").write_text("\n".join(summary + report) + "\n")

    if leaks:
        shown = "; ".join(f"{label} reaches {design.describe(hits[0])}"
                          + (f" and {len(hits) - 1} more" if len(hits) > 1 else "")
                          for label, hits in leaks[:EXAMPLES])
        print(f"SCAN_ISOLATION FAIL {args.level}: {len(leaks)} of {len(inputs)} scan inputs reach the function "
              f"with {ENABLE} at 0: {shown}")
        return 1
    if silent:
        print(f"SCAN_ISOLATION FAIL {args.level}: {' '.join(silent[:EXAMPLES])} reach no flop with {ENABLE} "
              f"at 1 either, so the proof says nothing about them")
        return 1
    print(f"SCAN_ISOLATION PASS {args.level}: {len(inputs)} scan inputs reach no flop data input or functional "
          f"output with {ENABLE} at 0")
    return 0


if __name__ == "__main__":
    level = sys.argv[1] if len(sys.argv) > 1 and not sys.argv[1].startswith("-") else "unknown"
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN_ISOLATION FAIL {level}: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"SCAN_ISOLATION FAIL {level}: {type(error).__name__} {error}")
        sys.exit(1)
