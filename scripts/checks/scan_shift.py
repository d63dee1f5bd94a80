#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist and compare what comes out."""

import argparse
import json
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

MODELS = [Path("tb/models/fakeram_256x128.v"), Path("tb/models/icg_asap7.v")]
SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_")
FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_")
# The top registers its scan ports in plain flops
STAGE_FLOP = re.compile(r"^DFF([HL])Q(N?)x\d+_ASAP7_75t_")
# Lockup latches pass a bit within the cycle, so they count as repeaters
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV|DLL|DHL)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
EXTRA_CYCLES = 64
SEED = 2024


class CheckError(Exception):
    pass


def run(command, timeout, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), see {log}")
    return result


def flatten(top, netlists, models, work, timeout):
    script = [f"read_verilog -lib {path}" for path in [models] + MODELS]
    script += [f"read_verilog {path}" for path in netlists]
    # Only flops and repeaters can stand on a chain, and dropping the rest
    # keeps the top's JSON to a size that Python reads in seconds.
    keep = " ".join(f"t:{prefix}* %d" for prefix in ("SDF", "DFF", "BUF", "HB", "INV", "CKINV", "DLL", "DHL"))
    script += [f"hierarchy -check -top {top}", "flatten", f"delete t:* {keep}", f"write_json {work / 'flat.json'}"]
    (work / "flatten.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(work / "flatten.ys")], timeout, work / "flatten.log")
    design = json.loads((work / "flat.json").read_text())
    return design["modules"][top]


class Netlist:
    def __init__(self, module):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.loads = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "input":
                    for bit in bits:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.port_of_bit = {}
        for port, data in self.ports.items():
            if data["direction"] == "output":
                for index, bit in enumerate(data["bits"]):
                    self.port_of_bit.setdefault(bit, []).append((port, index))

    def output_bit(self, name, pin):
        return self.cells[name]["connections"][pin][0]

    def next_stage(self, bit):
        """Follow a net through repeaters to the scan inputs and scan outputs that it reaches.

        A plain flop's data input counts only where the net reaches no scan input or scan output.
        """
        found = []
        stages = []
        pending = [(bit, 0)]
        seen = set()
        while pending:
            bit, inversions = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for port, index in self.port_of_bit.get(bit, []):
                if port == "scan_out":
                    found.append(("out", index, inversions))
            for name, pin in self.loads.get(bit, []):
                kind = self.cells[name]["type"]
                if SCAN_FLOP.match(kind) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif STAGE_FLOP.match(kind) and pin == "D":
                    stages.append(("stage", name, inversions))
                elif REPEATER.match(kind):
                    outputs = [p for p, d in self.cells[name]["port_directions"].items() if d == "output"]
                    step = 1 if INVERTER.match(kind) else 0
                    pending.append((self.output_bit(name, outputs[0]), inversions + step))
        return found or stages


def trace(netlist):
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        raise CheckError("the netlist has no scan_in or scan_out port")
    chains = []
    errors = []
    on_chain = set()
    for index, bit in enumerate(netlist.ports["scan_in"]["bits"]):
        flops, edges, inversions = [], [], 0
        while True:
            found = netlist.next_stage(bit)
            where = f"after {flops[-1]}" if flops else "at its input"
            if len(found) != 1:
                targets = ", ".join(str(target) for _, target, _ in found) or "nothing"
                errors.append(f"chain {index} {where} reaches {targets}")
                break
            kind, target, steps = found[0]
            inversions += steps
            if kind == "out":
                chains.append({"in": index, "out": target, "flops": flops, "edges": edges, "inversions": inversions})
                break
            if target in on_chain:
                errors.append(f"chain {index} reaches {target} a second time")
                break
            on_chain.add(target)
            flops.append(target)
            kind_name = netlist.cells[target]["type"]
            if kind == "stage":
                edge, inverted = STAGE_FLOP.match(kind_name).groups()
                edges.append(edge)
                inversions += 1 if inverted else 0
                bit = netlist.output_bit(target, "QN" if inverted else "Q")
                continue
            edges.append(SCAN_FLOP.match(kind_name).group(1))
            inversions += 1
            bit = netlist.output_bit(target, "QN")
    outputs = [chain["out"] for chain in chains]
    for index in sorted({o for o in outputs if outputs.count(o) > 1}):
        errors.append(f"scan_out[{index}] ends more than one chain")
    loose = sorted(name for name, cell in netlist.cells.items() if FLOP.match(cell["type"]) and name not in on_chain)
    if loose:
        errors.append(f"{len(loose)} flops are on no chain, first {' '.join(loose[:5])}")
    return chains, errors


def latency(edges):
    """Cycles from driving scan_in to seeing the bit at scan_out, in the bench's quarter-period timing."""
    # Posedges fall on quarter 2 of each period and negedges on quarter 0;
    # the bench drives in quarter 3 and samples in quarter 1.
    time = 3
    for edge in edges:
        phase = 2 if edge == "H" else 0
        time += 1
        while time % 4 != phase:
            time += 1
    return -(-(time - 1) // 4)


def write_bench(top, netlist, clocks, cycles, work):
    width = len(netlist.ports["scan_in"]["bits"])
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port, data in netlist.ports.items():
        size = len(data["bits"])
        vector = f"[{size - 1}:0] " if size > 1 else ""
        if data["direction"] == "input":
            value = "1'b1" if port == "scan_en" else "'0"
            lines.append(f"  reg {vector}{port} = {value};")
        else:
            lines.append(f"  wire {vector}{port};")
        connections.append(f".{port}({port})")
    lines += [
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer k;",
        f"  {top} dut ({', '.join(connections)});",
        "  initial begin",
        f"    $readmemb(\"{work / 'pattern.mem'}\", pattern);",
    ]
    lines += [f"    {clock} = 1'b0;" for clock in clocks]
    lines += [
        "    for (k = 0; k < " + str(cycles) + "; k = k + 1) begin",
        "      #2.5 $display(\"OUT %0d %b\", k, scan_out);",
        "      #2.5;",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += ["      #2.5 scan_in = pattern[k];", "      #2.5;"]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["    end", "    $display(\"DONE\");", "    $finish;", "  end", "endmodule", ""]
    bench = work / "scan_shift_tb.v"
    bench.write_text("\n".join(lines))
    return bench


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlists", type=Path, nargs="+")
    parser.add_argument("--clocks", default="clk,ctrl_clk")
    parser.add_argument("--max-flops", type=int, default=250)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = args.out or Path("build/checks/scan_shift") / args.level
    work.mkdir(parents=True, exist_ok=True)
    for path in args.netlists:
        if not path.is_file():
            raise CheckError(f"{path} not found")
    try:
        models = cell_models.build(args.netlists, work, MODELS)
    except cell_models.ModelError as error:
        raise CheckError(str(error))

    # Chains by tracing
    netlist = Netlist(flatten(args.level, args.netlists, models, work, args.timeout))
    chains, errors = trace(netlist)
    for chain in chains:
        if len(chain["flops"]) > args.max_flops:
            errors.append(f"chain {chain['in']} holds {len(chain['flops'])} flops, over {args.max_flops}")
    with open(work / "chains.txt", "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain['in']} -> scan_out[{chain['out']}] {len(chain['flops'])} flops, "
                         f"{chain['inversions']} inversions: {' '.join(chain['flops'])}\n")
    for error in errors:
        print(f"SCAN_SHIFT: {error}")
    if not chains:
        raise CheckError("no complete chain")

    # Pattern and bench
    clocks = [clock for clock in args.clocks.split(",") if clock in netlist.ports]
    if not clocks:
        raise CheckError(f"none of the clocks {args.clocks} is a port")
    width = len(netlist.ports["scan_in"]["bits"])
    delays = {chain["in"]: latency(chain["edges"]) for chain in chains}
    cycles = max(delays.values()) + EXTRA_CYCLES
    generator = random.Random(SEED)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    (work / "pattern.mem").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    bench = write_bench(args.level, netlist, clocks, cycles, work)

    # Simulation
    sources = [str(path) for path in [bench] + args.netlists + [models] + MODELS]
    image = work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb"] + sources, args.timeout, work / "compile.log")
    result = run(["vvp", "-n", str(image)], args.timeout, work / "sim.log")
    samples = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "OUT":
            samples[int(words[1])] = words[2][::-1]
    if "DONE" not in result.stdout or len(samples) != cycles:
        raise CheckError(f"simulation gave {len(samples)} of {cycles} samples, see {work / 'sim.log'}")

    # Compare each chain once its first bit is out
    failed_chains = 0
    for chain in chains:
        delay = delays[chain["in"]]
        flip = chain["inversions"] % 2
        mismatches = [cycle for cycle in range(delay, cycles)
                      if samples[cycle][chain["out"]] != str(pattern[cycle - delay][chain["in"]] ^ flip)]
        if mismatches:
            failed_chains += 1
            first = mismatches[0]
            print(f"SCAN_SHIFT: chain {chain['in']} ({len(chain['flops'])} flops) differs in {len(mismatches)} of "
                  f"{cycles - delay} cycles, first at cycle {first} (got {samples[first][chain['out']]})")

    longest = max(len(chain["flops"]) for chain in chains)
    flops = sum(len(chain["flops"]) for chain in chains)
    summary = f"{len(chains)} chains, {flops} flops, longest {longest}; chain list in {work / 'chains.txt'}"
    if errors or failed_chains:
        print(f"SCAN_SHIFT FAIL {args.level}: {len(errors)} tracing faults, {failed_chains} chains shifted wrong; {summary}")
        return 1
    print(f"SCAN_SHIFT PASS {args.level}: every chain shifted a {cycles}-cycle pattern; {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN_SHIFT FAIL: {error}")
        sys.exit(1)
