#!/usr/bin/env python3
"""Hold each level's static IR drop, from its sign-off report, to its share of the rail budget."""

import argparse
import json
import math
import sys
import tomllib
from pathlib import Path

# The drops of a lane and of the top add on every rail
RAIL_BUDGET_PCT = 2.0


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


def drop_of(report):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", type=Path, default=Path("build/signoff/tlsrx_lane/report.json"))
    parser.add_argument("--top", type=Path, default=Path("build/signoff/tlsrx_top/report.json"))
    args = parser.parse_args()

    failures = []
    drops = {}
    for level, report in (("tlsrx_lane", args.lane), ("tlsrx_top", args.top)):
        share = share_of(level)
        drop = drop_of(report)
        drops[level] = drop
        state = "within" if drop <= share else "OVER"
        print(f"IR_SPLIT: {level} {drop:.3f}% {state} its share of {share:g}% ({report})")
        if drop > share:
            failures.append(f"{level} {drop:.3f}% over {share:g}%")
    total = sum(drops.values())
    print(f"IR_SPLIT: lane and top together {total:.3f}% of the {RAIL_BUDGET_PCT:g}% rail budget")
    if total > RAIL_BUDGET_PCT:
        failures.append(f"sum {total:.3f}% over {RAIL_BUDGET_PCT:g}%")
    if failures:
        print("IR_SPLIT FAIL: " + "; ".join(failures))
        return 1
    print(f"IR_SPLIT PASS: lane {drops['tlsrx_lane']:.3f}%, top {drops['tlsrx_top']:.3f}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"IR_SPLIT FAIL: {error}")
        sys.exit(1)
