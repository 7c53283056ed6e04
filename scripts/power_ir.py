#!/usr/bin/env python3
# Static IR drop per rail at 1.25 times full-load power

import argparse
import json
import math
import os
import re
import sys

LIMIT_PCT = 3.0
SCALE = 1.25
LEVELS = ("lcs_part", "lcs_top")


class CheckError(Exception):
    pass


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


# Drop of each supply net at one level, from the items of the sign-off run's ir check
def read_level(folder, level):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"no sign-off report of {level} at {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"the sign-off report {path} cannot be read: {error}")
    if report.get("top") != level:
        raise CheckError(f"{path} is a report of {report.get('top')!r}, not of {level}")
    check = (report.get("checks") or {}).get("ir")
    if not isinstance(check, dict):
        raise CheckError(f"{path} holds no ir check")
    figure = (check.get("figures") or {}).get("ir_drop_pct", {})
    if not number(figure.get("value") if isinstance(figure, dict) else None):
        first = next((item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass"), "")
        raise CheckError(f"{level} has no ir_drop_pct figure (ir check {check.get('status')}: {first[:160]})")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        value = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise CheckError(f"{level} gives no drop for {name[5:]}: {item.get('text', '')[:160]}")
        drops[name[5:]] = float(value[1])
    if not drops:
        raise CheckError(f"{level} gives no drop of any supply net")
    return drops, figure["value"], check.get("status"), path


def main():
    parser = argparse.ArgumentParser(description="Static IR drop per rail at 1.25 times full-load power")
    parser.add_argument("--part", default="build/signoff/lcs_part", help="sign-off folder of the partition")
    parser.add_argument("--top", default="build/signoff/lcs_top", help="sign-off folder of the top")
    options = parser.parse_args()

    failures = 0

    def report(name, figure, passed):
        nonlocal failures
        failures += 0 if passed else 1
        print(f"  {name:<34} {figure:<48} {'ok' if passed else 'FAIL'}")

    levels = {}
    for level, folder in zip(LEVELS, (options.part, options.top)):
        try:
            drops, largest, status, path = read_level(folder, level)
            levels[level] = drops
            text = ", ".join(f"{net} {value:.3f}%" for net, value in sorted(drops.items()))
            print(f"ir: {level}: {text} at workload power (ir check {status}, {path})")
        except CheckError as error:
            print(f"ir: cannot read {level}: {error}")
            report(f"{level} drop figures", "missing", False)

    # Add the levels' drops per rail, then scale to 1.25 times the power; static drop is linear in current
    if len(levels) == len(LEVELS):
        nets = sorted(set(levels["lcs_part"]) | set(levels["lcs_top"]))
        print(f"ir: rails at {SCALE:g} times full-load power")
        for net in nets:
            missing = [level for level in LEVELS if net not in levels[level]]
            if missing:
                report(f"{net} at {SCALE:g} times", f"no figure at {', '.join(missing)}", False)
                continue
            part, top = levels["lcs_part"][net], levels["lcs_top"][net]
            total = SCALE * (part + top)
            report(f"{net} at {SCALE:g} times", f"{SCALE:g} x ({part:.3f} + {top:.3f}) = {total:.3f}% (at most {LIMIT_PCT:g}%)",
                   total <= LIMIT_PCT)

    print(f"ir: {'FAIL' if failures else 'PASS'}, {failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
