#!/usr/bin/env python3
"""Run the four-state reset check of tlsrx_top on its RTL or on a netlist."""

import argparse
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

BENCH = Path(__file__).resolve().parent / "reset_xcheck_tb.sv"
PACKAGE = Path("rtl/tlsrx_pkg.sv")
MODELS = [Path("tb/models/fakeram_256x128.v"), Path("tb/models/icg_asap7.v")]


class CheckError(Exception):
    pass


def rtl_files():
    if not PACKAGE.is_file():
        raise CheckError(f"{PACKAGE} not found")
    return [PACKAGE] + sorted(path for path in Path("rtl").glob("*.sv") if path != PACKAGE)


def run(command, timeout, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


def convert(files, work, timeout):
    """Elaborate the RTL with yosys-slang and write it back as plain Verilog for Icarus."""
    converted = work / "tlsrx_top_converted.v"
    script = [f"read_verilog -lib {' '.join(str(path) for path in MODELS)}",
              f"read_slang --top tlsrx_top {' '.join(str(path) for path in files)}",
              "hierarchy -top tlsrx_top",
              f"write_verilog -noattr {converted}"]
    (work / "convert.ys").write_text("\n".join(script) + "\n")
    result = run(["yosys", "-q", "-s", str(work / "convert.ys")], timeout, work / "convert.log")
    if result.returncode != 0:
        raise CheckError(f"yosys read_slang could not read the RTL either, see {work / 'convert.log'}")
    return [PACKAGE, converted]


def compile_bench(sources, work, timeout, log):
    image = work / "reset_xcheck.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_xcheck_tb"] + [str(path) for path in sources]
    return run(command, timeout, work / log), image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, nargs="+", help="design files in place of rtl/*.sv")
    parser.add_argument("--netlist", type=Path, nargs="+", help="netlists of the top and its lanes")
    parser.add_argument("--out", type=Path, default=Path("build/checks/reset_xcheck/rtl"))
    parser.add_argument("--convert", action="store_true", help="convert the RTL with yosys read_slang first")
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    if args.netlist:
        netlists = args.netlist
        for path in netlists:
            if not path.is_file():
                raise CheckError(f"{path} not found")
        try:
            models = cell_models.build(netlists, args.out, MODELS)
        except cell_models.ModelError as error:
            raise CheckError(str(error))
        sources = [PACKAGE] + netlists + [models]
        label = "netlist"
    else:
        sources = args.rtl or rtl_files()
        label = "RTL"
    for path in sources + MODELS + [BENCH]:
        if not Path(path).is_file():
            raise CheckError(f"{path} not found")

    # Icarus first, then the RTL as elaborated by yosys-slang
    if args.convert:
        compiled = None
    else:
        compiled, image = compile_bench(sources + MODELS + [BENCH], args.out, args.timeout, "compile.log")
    if not args.netlist and (compiled is None or compiled.returncode != 0):
        if compiled is not None:
            lines = compiled.stderr.splitlines()
            errors = [line for line in lines if ": error:" in line] or [line for line in lines if "sorry" in line]
            print(f"RESET_XCHECK: Icarus cannot read the RTL ({errors[0] if errors else 'see compile.log'}), "
                  "so it is converted with yosys read_slang")
        sources = convert(sources, args.out, args.timeout)
        label = "RTL converted by yosys read_slang"
        compiled, image = compile_bench(sources + MODELS + [BENCH], args.out, args.timeout, "compile_converted.log")
    if compiled.returncode != 0:
        raise CheckError(f"iverilog failed, see the compile log in {args.out}:\n{compiled.stderr.strip()[-1500:]}")

    simulated = run(["vvp", "-n", str(image)], args.timeout, args.out / "sim.log")
    lines = simulated.stdout.splitlines()
    for line in lines:
        if line.startswith("RESET_XCHECK:"):
            print(line)
    verdicts = [line for line in lines if line.startswith(("RESET_XCHECK PASS", "RESET_XCHECK FAIL"))]
    if simulated.returncode != 0 or len(verdicts) != 1:
        raise CheckError(f"simulation ended without a verdict (exit {simulated.returncode}), see {args.out / 'sim.log'}")
    print(f"{verdicts[0]} ({label})")
    return 0 if verdicts[0].startswith("RESET_XCHECK PASS") else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"RESET_XCHECK FAIL: {error}")
        sys.exit(1)
