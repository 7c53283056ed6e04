#!/usr/bin/env python3
# Standard-cell power of the routed levels in the idle, workload and half windows

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

IDLE_LIMIT_PCT = 15.0
HALF_LIMIT_PCT = 60.0
PERIOD_NS = "0.8889"
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
SCOPE = "power_tb/bench/dut"

# Runs, the figure that opens each window, and the order in which they are simulated
RUNS = {"workload": "load_start_ns", "half": "half_start_ns", "idle": "idle_start_ns"}

# Files of the routed levels, copied before the runs so that a rebuild meanwhile cannot mix two layouts
DESIGN = {
    "part.v": "build/lcs_part/final.v",
    "part.spef": "build/lcs_part/final.spef",
    "top.v": "build/lcs_top/final.v",
    "top.spef": "build/lcs_top/final.spef",
    "part.lef": "build/lcs_part/views/lcs_part.lef",
    "part.lib": "build/lcs_part/views/lcs_part_typical.lib",
}


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Net tables of the wanted instances in a SAIF file: {instance path: {net: (T0, T1, TX, TC)}}, and its duration
def read_saif(path, wanted):
    text = open(path).read()
    tokens = re.findall(r"\(|\)|(?:\\.|[^\s()\\])+", text)
    duration = None
    scope = []
    kinds = []
    tables = {name: {} for name in wanted}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == ")":
            if kinds and kinds.pop() == "instance":
                scope.pop()
            index += 1
            continue
        if token != "(" or index + 1 >= len(tokens):
            index += 1
            continue
        key = tokens[index + 1]
        if key == "INSTANCE":
            scope.append(unescape(tokens[index + 2]))
            kinds.append("instance")
            index += 3
        elif key == "DURATION":
            duration = float(tokens[index + 2])
            kinds.append("other")
            index += 3
        elif key == "NET":
            kinds.append("nets")
            index += 2
        elif kinds and kinds[-1] == "nets":
            values = {}
            cursor = index + 2
            while cursor + 3 < len(tokens) and tokens[cursor] == "(":
                values[tokens[cursor + 1]] = float(tokens[cursor + 2])
                cursor += 4
            where = "/".join(scope)
            if where in tables:
                tables[where][unescape(key)] = tuple(values.get(state, 0.0) for state in ("T0", "T1", "TX", "TC"))
            index = cursor + 1
        else:
            kinds.append("other")
            index += 2
    if not duration:
        raise CheckError(f"{path} states no duration")
    for name, table in tables.items():
        if not table:
            raise CheckError(f"{path} holds no nets of {name}")
    return duration, tables


# Write one activity table: net, transitions per ns, share of the known time spent high. A net that is never known
# (a register never loaded since reset, or the read data of a macro never enabled) counts as high half the time.
def write_table(table, duration_ticks, tick_ns, path):
    duration_ns = duration_ticks * tick_ns
    unknown = 0.0
    with open(path, "w") as handle:
        for net, (low, high, undefined, toggles) in sorted(table.items()):
            known = low + high
            handle.write(f"{net} {toggles / duration_ns:.6g} {high / known if known else 0.5:.6g}\n")
            unknown += undefined
    return 100.0 * unknown / (duration_ticks * len(table))


def start(command, log, environment=None):
    handle = open(log, "w")
    return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment), handle


# Run a few commands at once and wait for all; returns their exit codes in order
def run_all(jobs, parallel):
    codes = [None] * len(jobs)
    running = []
    waiting = list(enumerate(jobs))
    while waiting or running:
        while waiting and len(running) < parallel:
            number, (label, command, log, environment) = waiting.pop(0)
            print(f"cells: {label}: started", flush=True)
            process, handle = start(command, log, environment)
            running.append((number, label, process, handle, time.time()))
        time.sleep(2)
        for entry in list(running):
            number, label, process, handle, began = entry
            if process.poll() is not None:
                handle.close()
                codes[number] = process.returncode
                print(f"cells: {label}: ended with exit {process.returncode} after {time.time() - began:.0f} s", flush=True)
                running.remove(entry)
    return codes


def simulate(options, windows, folder):
    jobs = []
    for run in RUNS:
        start_ns, end_ns = windows[run]
        work = os.path.join(folder, run)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        command = [*shlex.split(options.netlist_sim), "--top", "power_tb", "--work", work,
                   "--netlist", os.path.join(folder, "design", "part.v"),
                   "--netlist", os.path.join(folder, "design", "top.v"),
                   "tb/lcs_tb.sv", "tests/power/power_tb.sv", "tests/power/power_ce_count.sv",
                   "--activity", os.path.join(work, "activity.saif"), "--activity-scope", SCOPE.replace("/", "."),
                   "--activity-from", str(round(start_ns * 1000)),
                   f"+test={run}", f"+period_ns={PERIOD_NS}", f"+power_from_ns={start_ns}", f"+power_to_ns={end_ns}",
                   "+power_stop"]
        jobs.append((f"{run} on the netlists", command, os.path.join(work, "sim.log"), None))
    run_all(jobs, options.parallel)
    check_runs(options, windows, folder)


# The netlist run must follow the RTL run into its window and stop there without an error
def check_runs(options, windows, folder):
    for run in RUNS:
        work = os.path.join(folder, run)
        text = open(os.path.join(work, "sim.log")).read()
        figure = re.search(rf"^FIGURE {RUNS[run]} (\S+)$", text, re.M)
        if not figure or float(figure[1]) != windows[run][0]:
            raise CheckError(f"the {run} run on the netlists does not open its window at {windows[run][0]} ns, "
                             f"see {work}/sim.log")
        if not re.search(r"^POWER end$", text, re.M) or not os.path.isfile(os.path.join(work, "activity.saif")):
            raise CheckError(f"the {run} run on the netlists did not reach the end of its window, see {work}/sim.log")
        errors = re.findall(r"^(ERROR.*|.*BENCH FAIL.*)$", text, re.M)
        if errors:
            raise CheckError(f"the {run} run on the netlists fails in its window: {errors[0]}")

        # Its macros must be enabled in exactly the cycles that the RTL run counted
        rtl_log = os.path.join(os.path.dirname(options.windows), f"{run}.log")
        netlist_counts = sorted(re.findall(r"^SRAM \S+ (\d+ \d+)$", text, re.M))
        rtl_counts = sorted(re.findall(r"^SRAM \S+ (\d+ \d+)$", open(rtl_log).read(), re.M))
        if len(netlist_counts) != 45 or netlist_counts != rtl_counts:
            raise CheckError(f"the {run} run on the netlists enables its macros in other cycles than the RTL run "
                             f"in {rtl_log}")
        print(f"cells: {run}: the netlists follow the RTL into the window, with the same macro enables")


def measure(options, windows, folder):
    unknown = {}
    jobs = []
    for run in RUNS:
        work = os.path.join(folder, run)
        saif = os.path.join(work, "activity.saif")
        print(f"cells: {run}: reading {saif}", flush=True)
        header = open(saif).read(400)
        scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)", header)
        if not scale:
            raise CheckError(f"{saif} states no time scale")
        tick_ns = int(scale[1]) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[scale[2]]
        scopes = [SCOPE] + [f"{SCOPE}/{name}" for name in PARTITIONS]
        duration, tables = read_saif(saif, scopes)
        length = windows[run][1] - windows[run][0]
        if abs(duration * tick_ns - length) > 1.0:
            raise CheckError(f"{saif} spans {duration * tick_ns:.1f} ns, not the window's {length:.1f} ns")
        unknown[run] = {}
        for scope in scopes:
            name = scope.split("/")[-1]
            unknown[run][name] = write_table(tables[scope], duration, tick_ns, os.path.join(work, f"{name}.activity"))

        # One session for the partition netlist with its four activities, one for the top
        for level, netlist, spef, names in (("lcs_part", "part.v", "part.spef", PARTITIONS),
                                            ("lcs_top", "top.v", "top.spef", ["dut"])):
            environment = dict(os.environ, POWER_LEVEL=level,
                               POWER_NETLIST=os.path.join(folder, "design", netlist),
                               POWER_SPEF=os.path.join(folder, "design", spef),
                               POWER_BLOCK_LEF=os.path.join(folder, "design", "part.lef"),
                               POWER_BLOCK_LIB=os.path.join(folder, "design", "part.lib"),
                               POWER_OUT=os.path.join(work, f"{level}.power"),
                               POWER_ACTIVITY=" ".join(f"{name} {os.path.join(work, name + '.activity')}" for name in names))
            command = [*shlex.split(options.openroad), "scripts/power_cells.tcl"]
            jobs.append((f"{run} power of {level}", command, os.path.join(work, f"{level}.log"), environment))
    codes = run_all(jobs, options.parallel)
    for (label, _, log, _), code in zip(jobs, codes):
        if code != 0:
            raise CheckError(f"{label} failed with exit {code}, see {log}")
        lost = re.search(r"\.spef line \d+, .* not found.*", open(log).read())
        if lost:
            raise CheckError(f"the parasitics do not fit the netlist in {label}: {lost[0]}")
    return unknown


# Sum each window's standard cells over the four partitions and the top
def collect(folder, unknown):
    result = {"windows": {}, "unknown_pct": unknown}
    for run in RUNS:
        work = os.path.join(folder, run)
        parts = {}
        for level in ("lcs_part", "lcs_top"):
            path = os.path.join(work, f"{level}.power")
            if not os.path.isfile(path):
                raise CheckError(f"no power report at {path}")
            for line in open(path):
                words = line.split()
                if len(words) != 10 or words[1] != "cells":
                    continue
                name = words[0]
                parts[name] = dict(zip(("internal", "switching", "leakage", "total"), map(float, words[2:6])))
                parts[name]["macros_mw"] = float(words[6])
                parts[name]["annotated_nets"] = int(words[7])
                parts[name]["nets_without_activity"] = int(words[8])
                parts[name]["instances"] = int(words[9])
        missing = [name for name in PARTITIONS + ["dut"] if name not in parts]
        if missing:
            raise CheckError(f"the {run} window has no power of {', '.join(missing)}")
        total = {key: sum(part[key] for part in parts.values()) for key in ("internal", "switching", "leakage", "total")}
        result["windows"][run] = {"cells": total, "levels": parts}
    return result


def judge(result):
    failures = 0

    def report(name, figure, passed):
        nonlocal failures
        failures += 0 if passed else 1
        print(f"  {name:<34} {figure:<48} {'ok' if passed else 'FAIL'}")

    windows = result["windows"]
    print("cells: standard-cell power by window, typical corner, macros left out (mW)")
    print(f"  {'window':<10} {'internal':>9} {'switching':>10} {'leakage':>9} {'total':>9} {'partitions':>11} {'top':>8}")
    for run in RUNS:
        if run not in windows:
            raise CheckError(f"no power of the {run} window")
        cells = windows[run]["cells"]
        parts = sum(level["total"] for name, level in windows[run]["levels"].items() if name != "dut")
        top = windows[run]["levels"]["dut"]["total"]
        print(f"  {run:<10} {cells['internal']:>9.3f} {cells['switching']:>10.3f} {cells['leakage']:>9.3f} "
              f"{cells['total']:>9.3f} {parts:>11.3f} {top:>8.3f}")
    for run, levels in result.get("unknown_pct", {}).items():
        text = ", ".join(f"{name} {value:.1f}%" for name, value in levels.items())
        print(f"  unknown net time in {run}: {text}")

    # Every net of the layout must have found its activity in the simulation
    for run in RUNS:
        levels = windows[run]["levels"].values()
        nets = sum(level["annotated_nets"] + level["nets_without_activity"] for level in levels)
        missing = sum(level["nets_without_activity"] for level in levels)
        report(f"nets without activity, {run}", f"{missing} of {nets}", missing == 0)

    load = windows["workload"]["cells"]["total"]
    if not load > 0:
        raise CheckError("the workload window has no standard-cell power")
    idle = 100.0 * windows["idle"]["cells"]["total"] / load
    half = 100.0 * windows["half"]["cells"]["total"] / load
    report("idle share of full load", f"{idle:.1f}% (at most {IDLE_LIMIT_PCT:g}%)", idle <= IDLE_LIMIT_PCT)
    report("half-antenna share of full load", f"{half:.1f}% (at most {HALF_LIMIT_PCT:g}%)", half <= HALF_LIMIT_PCT)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power ratios from the routed netlists' activity")
    parser.add_argument("--out", default="build/power/cells")
    parser.add_argument("--windows", default="build/power/sram/duties.json", help="windows found by power_sram.py")
    parser.add_argument("--netlist-sim", default="tools/netlist_sim.sh", help="netlist simulation command")
    parser.add_argument("--openroad", default="openroad -threads 4 -no_splash -exit")
    parser.add_argument("--parallel", type=int, default=2, help="runs side by side")
    parser.add_argument("--no-sim", action="store_true", help="measure again on the netlist runs already in --out")
    parser.add_argument("--judge", metavar="JSON", help="judge a power summary only, without any run")
    options = parser.parse_args()

    failures = 0
    try:
        if options.judge:
            with open(options.judge) as handle:
                result = json.load(handle)
        else:
            if not os.path.isfile(options.windows):
                raise CheckError(f"no windows at {options.windows}; run the memory enable check first")
            with open(options.windows) as handle:
                windows = {run: tuple(value) for run, value in json.load(handle)["windows"].items()}
            if set(windows) != set(RUNS):
                raise CheckError(f"{options.windows} lacks a window")
            design = os.path.join(options.out, "design")
            os.makedirs(design, exist_ok=True)
            for name, source in DESIGN.items():
                if not os.path.isfile(source):
                    raise CheckError(f"no routed file at {source}")
                if not options.no_sim or not os.path.isfile(os.path.join(design, name)):
                    shutil.copyfile(source, os.path.join(design, name))
            if options.no_sim:
                check_runs(options, windows, options.out)
            else:
                simulate(options, windows, options.out)
            unknown = measure(options, windows, options.out)
            result = collect(options.out, unknown)
            result["source"] = "activity of the routed netlists, simulated without delays"
            with open(os.path.join(options.out, "power.json"), "w") as handle:
                json.dump(result, handle, indent=1)
        failures += judge(result)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"cells: cannot check: {error}")
        failures += 1

    print(f"cells: {'FAIL' if failures else 'PASS'}, {failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
