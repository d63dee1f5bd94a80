#!/usr/bin/env python3
"""Hold the lane's static IR drop and the top's to their shares of the rail budget."""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

# The drops of a lane and of the top add on every rail
RAIL_BUDGET_PCT = 2.0
RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

# Lines of the check's model file
FIGURE = r"([0-9.]+(?:[eE][-+]?\d+)?)"
MODEL_LINES = {
    "net": r"(VDD|VSS)",
    "supply_v": FIGURE,
    "layout": r"(\S+)",
    "lane": rf"(\S+) (\d+) {FIGURE} (\S+)",
    "lane_pins": r"(\d+)",
    "top_power_mw": rf"{FIGURE} (\S+)",
    "sources": r"(\d+) (\S+)",
    "solve_s": r"(\d+)",
    "run_s": r"(\d+)",
}


class CheckError(Exception):
    pass


def share_of(level):
    limits = Path("signoff") / f"{level}.limits.toml"
    if not limits.is_file():
        raise CheckError(f"{limits} not found")
    share = tomllib.loads(limits.read_text()).get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)):
        raise CheckError(f"{limits} gives no [limits] ir_drop_pct")
    return float(share)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"cannot read {where}: '{text}'")
    if not math.isfinite(value):
        raise CheckError(f"cannot read {where}: '{text}'")
    return value


def lane_drop(report):
    if not report.is_file():
        raise CheckError(f"{report} not found")
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{report} is not JSON: {error}")
    if "ir" not in data.get("checks", {}):
        raise CheckError(f"{report} holds no ir check")
    drop = data.get("figures", {}).get("ir_drop_pct")
    if not isinstance(drop, (int, float)) or isinstance(drop, bool) or not math.isfinite(drop):
        raise CheckError(f"{report} has no ir_drop_pct figure")
    return float(drop)


def read_log(folder, rail):
    log = folder / f"{rail}.log"
    if not log.is_file():
        raise CheckError(f"{log} not found")
    done = False
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("IR_TOP FAIL") or line.startswith("[ERROR") or line.startswith("Error:"):
            raise CheckError(f"solver or model error in {log}: {line}")
        if line.startswith(f"IR_TOP DONE {rail}:"):
            done = True
    if not done:
        raise CheckError(f"{log} ends without a solution for {rail}")


def read_model(folder, rail):
    path = folder / f"{rail}.model"
    if not path.is_file():
        raise CheckError(f"{path} not found")
    model = {}
    for row, line in enumerate(path.read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        match = re.fullmatch(MODEL_LINES.get(key, r"$^"), value)
        if match is None or key in model:
            raise CheckError(f"cannot read line {row} of {path}: '{line}'")
        model[key] = match.groups()
    missing = [key for key in MODEL_LINES if key not in model]
    if missing:
        raise CheckError(f"{path} has no {', '.join(missing)}")
    if model["net"][0] != rail:
        raise CheckError(f"{path} is for {model['net'][0]}, not {rail}")
    if float(model["supply_v"][0]) <= 0:
        raise CheckError(f"{path} gives a supply of {model['supply_v'][0]} V")
    return model


def worst_points(folder, rail, supply):
    """Worst drop at the instances' supply pins: overall, on the lanes' strap pieces and at the top's own cells."""
    path = folder / f"{rail}.voltage.csv"
    if not path.is_file():
        raise CheckError(f"{path} not found")
    lane_pin = re.compile(rf"^{rail}_\d+$")
    worst = {"all": None, "lane": None, "top": None}
    with path.open() as handle:
        header = handle.readline().rstrip("\n")
        if header != VOLTAGE_HEADER:
            raise CheckError(f"{path} does not start with '{VOLTAGE_HEADER}'")
        for row, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                raise CheckError(f"cannot read line {row} of {path}: '{line.strip()}'")
            instance, terminal, _, x, y, volts = fields
            where = f"line {row} of {path}"
            x, y, volts = number(x, where), number(y, where), number(volts, where)
            drop = volts if rail == "VSS" else supply - volts
            point = (drop, instance, terminal, x, y)
            group = "lane" if lane_pin.match(terminal) else "top"
            for key in ("all", group):
                if worst[key] is None or drop > worst[key][0]:
                    worst[key] = point
    if worst["all"] is None:
        raise CheckError(f"{path} holds no voltage, so {rail} has no figure")
    return worst


def describe(point, supply):
    drop, instance, terminal, x, y = point
    instance = instance.replace("\\", "")
    return f"{100 * drop / supply:.3f}% ({1000 * drop:.2f} mV) at {instance}/{terminal} ({x:.3f}, {y:.3f})"


def top_drop(folder):
    drops = {}
    for rail in RAILS:
        read_log(folder, rail)
        model = read_model(folder, rail)
        supply = float(model["supply_v"][0])
        worst = worst_points(folder, rail, supply)
        drops[rail] = 100 * worst["all"][0] / supply
        lane_name, lane_count, lane_mw, lane_report = model["lane"]
        top_mw, power_file = model["top_power_mw"]
        print(f"IR_SPLIT: tlsrx_top {rail} {describe(worst['all'], supply)} (own check {folder}, "
              f"layout {model['layout'][0]}, {model['sources'][0]} sources, solved in {model['solve_s'][0]} s)")
        if worst["lane"] is not None:
            print(f"IR_SPLIT:   {rail} at the lanes' strap pins {describe(worst['lane'], supply)}; "
                  f"{lane_count} {lane_name} at {float(lane_mw):.2f} mW each from {lane_report}")
        if worst["top"] is not None:
            print(f"IR_SPLIT:   {rail} at the top's own cells {describe(worst['top'], supply)}; "
                  f"{float(top_mw):.2f} mW from {power_file}")
    rail = max(drops, key=drops.get)
    return drops[rail], rail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", type=Path, default=Path("build/signoff/tlsrx_lane/report.json"),
                        help="the lane's sign-off report")
    parser.add_argument("--top-ir", type=Path, default=Path("build/checks/ir_top"),
                        help="folder of the top-level IR check's results, one set a rail")
    args = parser.parse_args()

    failures = []
    lane_share = share_of("tlsrx_lane")
    top_share = share_of("tlsrx_top")

    lane = lane_drop(args.lane)
    state = "within" if lane <= lane_share else "OVER"
    print(f"IR_SPLIT: tlsrx_lane {lane:.3f}% {state} its share of {lane_share:g}% (sign-off report {args.lane})")
    if lane > lane_share:
        failures.append(f"tlsrx_lane {lane:.3f}% over {lane_share:g}%")

    top, rail = top_drop(args.top_ir)
    state = "within" if top <= top_share else "OVER"
    print(f"IR_SPLIT: tlsrx_top {top:.3f}% on {rail} {state} its share of {top_share:g}% (own check {args.top_ir})")
    if top > top_share:
        failures.append(f"tlsrx_top {top:.3f}% over {top_share:g}%")

    total = lane + top
    print(f"IR_SPLIT: lane and top together {total:.3f}% of the {RAIL_BUDGET_PCT:g}% rail budget")
    if total > RAIL_BUDGET_PCT:
        failures.append(f"sum {total:.3f}% over {RAIL_BUDGET_PCT:g}%")
    if failures:
        print("IR_SPLIT FAIL: " + "; ".join(failures))
        return 1
    print(f"IR_SPLIT PASS: lane {lane:.3f}% (sign-off), top {top:.3f}% (own check)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"IR_SPLIT FAIL: {error}")
        sys.exit(1)
