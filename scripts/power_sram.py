#!/usr/bin/env python3
# Memory enables in the power windows

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

BANK_DUTY_LIMIT_PCT = 8.0
MW_PER_64_BITS = 2.0
PERIOD_NS = "0.8889"

# Runs of the top-level testbench and the figures that open and close their windows
RUNS = {
    "workload": ("load_start_ns", "load_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
    "half": ("half_start_ns", "half_end_ns"),
}

# Memory classes: path pattern, macro, data bits, count, clock
CLASSES = [
    ("block buffer", r"\.u_part\d\.u_block_buffer\.u_mem\.", "fakeram_256x128", 128, 4, "core"),
    ("chip buffer", r"\.u_part\d\.u_chip_buffer\.u_mem\.", "fakeram7_256x32", 32, 4, "core"),
    ("accumulator bank", r"\.u_part\d\.g_bank\[\d\]\.u_bank\.u_mem\.", "fakeram_256x64", 64, 32, "core"),
    ("matrix store", r"\.u_matrix_store\.g_ram\[\d\]\.u_ram\.u_mem\.", "fakeram7_256x256", 256, 4, "core"),
    ("delay line", r"\.u_delay_line\.u_ram\.u_mem\.", "fakeram7_256x32", 32, 1, "dfe"),
]


class CheckError(Exception):
    pass


# RTL of the design with the testbench's models of the macros and the clock gate cell
def write_filelist(path):
    with open("design.json") as handle:
        files = json.load(handle)["files"]
    files += sorted(glob.glob("tb/models/*.v"))
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise CheckError(f"missing sources: {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write("\n".join(files) + "\n")


def figures_of(text):
    return {match[1]: float(match[2]) for match in re.finditer(r"^FIGURE (\S+) (\S+)$", text, re.M)}


def bench_passed(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text


# Run the bench once without a window and once with it; both must pass and agree on the window
def simulate(simulator, sources, defines, run, folder):
    start_figure, end_figure = RUNS[run]
    base = [*shlex.split(simulator), "--top", "power_tb", *sources, *defines, f"+test={run}", f"+period_ns={PERIOD_NS}"]
    first = os.path.join(folder, f"{run}.bench.log")
    print(f"sram: {run}: bench run for its window", flush=True)
    with open(first, "w") as log:
        subprocess.run(base, stdout=log, stderr=subprocess.STDOUT)
    text = open(first).read()
    if not bench_passed(text):
        raise CheckError(f"the {run} run fails, see {first}")
    figures = figures_of(text)
    if start_figure not in figures or end_figure not in figures:
        raise CheckError(f"the {run} run prints no {start_figure} and {end_figure}, see {first}")
    window = (figures[start_figure], figures[end_figure])
    print(f"sram: {run}: window {window[0]:.1f} to {window[1]:.1f} ns, counting enables", flush=True)
    second = os.path.join(folder, f"{run}.log")
    with open(second, "w") as log:
        subprocess.run(base + [f"+power_from_ns={window[0]}", f"+power_to_ns={window[1]}"], stdout=log,
                       stderr=subprocess.STDOUT)
    text = open(second).read()
    if not bench_passed(text):
        raise CheckError(f"the {run} run with the counters fails, see {second}")
    if (figures_of(text).get(start_figure), figures_of(text).get(end_figure)) != window:
        raise CheckError(f"the {run} run moved its window when the counters were added, see {second}")


# Counts of one run: window, root clock cycles, and each macro's enabled and unknown edges
def read_counts(folder, run):
    path = os.path.join(folder, f"{run}.log")
    if not os.path.isfile(path):
        raise CheckError(f"no log of the {run} run at {path}")
    text = open(path).read()
    window = re.search(r"^POWER window (\S+) (\S+)$", text, re.M)
    cycles = re.search(r"^POWER cycles core (\d+) dfe (\d+)$", text, re.M)
    if not window or not cycles or not re.search(r"^POWER end$", text, re.M):
        raise CheckError(f"the {run} log holds no complete window report")
    start_figure, end_figure = RUNS[run]
    figures = figures_of(text)
    if (figures.get(start_figure), figures.get(end_figure)) != (float(window[1]), float(window[2])):
        raise CheckError(f"the {run} window is not the one from {start_figure} to {end_figure}")
    macros = {}
    for match in re.finditer(r"^SRAM (\S+) (\d+) (\d+)$", text, re.M):
        macros[match[1]] = (int(match[2]), int(match[3]))
    return {"window": (float(window[1]), float(window[2])), "core": int(cycles[1]), "dfe": int(cycles[2]),
            "macros": macros}


def class_of(path):
    found = [entry for entry in CLASSES if re.search(entry[1], path)]
    if len(found) != 1:
        raise CheckError(f"the macro {path} belongs to no memory class")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="SRAM enables in the idle, workload and half windows")
    parser.add_argument("--out", default="build/power/sram", help="folder of the run logs")
    parser.add_argument("--run", action="store_true", help="simulate first; otherwise judge the logs in --out")
    parser.add_argument("--sim", help="simulator command, needed with --run")
    parser.add_argument("--define", action="append", default=[], help="a define for the bench, such as a forced enable")
    options = parser.parse_args()

    failures = 0

    def report(name, figure, passed):
        nonlocal failures
        failures += 0 if passed else 1
        print(f"  {name:<34} {figure:<48} {'ok' if passed else 'FAIL'}")

    try:
        if options.run:
            if not options.sim:
                raise CheckError("give the simulator command with --sim")
            os.makedirs(options.out, exist_ok=True)
            filelist = os.path.join(options.out, "rtl.f")
            write_filelist(filelist)
            sources = ["-f", filelist, "tb/lcs_tb.sv", "tests/power/power_tb.sv", "tests/power/power_ce_count.sv"]
            defines = [word for name in options.define for word in ("-D", name)]
            for run in RUNS:
                started = time.time()
                simulate(options.sim, sources, defines, run, options.out)
                print(f"sram: {run}: done in {time.time() - started:.0f} s", flush=True)
        counts = {run: read_counts(options.out, run) for run in RUNS}

        # Check that every macro is seen, once in its class
        for run, count in counts.items():
            seen = {}
            for path in count["macros"]:
                seen.setdefault(class_of(path)[0], []).append(path)
            for name, _, _, _, expected, _ in CLASSES:
                if len(seen.get(name, [])) != expected:
                    raise CheckError(f"the {run} run reports {len(seen.get(name, []))} macros of the {name}, not {expected}")

        print("sram: results")
        for run, count in counts.items():
            start, end = count["window"]
            print(f"  {run} window: {start:.1f} to {end:.1f} ns, {count['core']} core_clk and {count['dfe']} dfe_clk cycles")

        # No macro is enabled, nor unknown, in idle
        idle = counts["idle"]
        enabled = sorted(path for path, (high, unknown) in idle["macros"].items() if high or unknown)
        text = f"{len(enabled)} of {len(idle['macros'])}" + (f" ({enabled[0].split('.u_mem')[0]})" if enabled else "")
        report("SRAMs enabled in idle", text, not enabled)

        # Enables never unknown in the load windows
        for run in ("workload", "half"):
            unknown = sum(value for _, value in counts[run]["macros"].values())
            report(f"unknown enables in {run}", str(unknown), unknown == 0)

        # Duty of each class over the full-load window; banks against their limit
        workload = counts["workload"]
        classes = {}
        for path, (high, _) in workload["macros"].items():
            entry = class_of(path)
            classes.setdefault(entry, []).append(100.0 * high / workload[entry[5]])
        if min(workload["core"], workload["dfe"]) == 0:
            raise CheckError("the workload window holds no clock cycle")
        banks = next(duties for entry, duties in classes.items() if entry[0] == "accumulator bank")
        report("bank duty, largest bank", f"{max(banks):.2f}% (at most {BANK_DUTY_LIMIT_PCT:g}%)",
               max(banks) <= BANK_DUTY_LIMIT_PCT)
        report("bank duty, all banks", f"{sum(banks) / len(banks):.2f}% (at most {BANK_DUTY_LIMIT_PCT:g}%)",
               sum(banks) / len(banks) <= BANK_DUTY_LIMIT_PCT)

        # Added power for IR, 2 mW per 64 data bits times the duty, on the typical-only views
        print("sram: class duties over the full-load window, and the power each adds for IR (estimate)")
        print(f"  {'class':<18} {'macro':<18} {'count':>5} {'duty':>8} {'each':>9} {'added':>9}")
        duties = {}
        for name, _, macro, bits, count, clock in CLASSES:
            values = next(duties for entry, duties in classes.items() if entry[0] == name)
            duty = sum(values) / len(values)
            each = MW_PER_64_BITS * bits / 64.0 * duty / 100.0
            duties[name] = {"macro": macro, "count": count, "clock": clock, "duty_pct": duty, "each_mw": each,
                            "largest_duty_pct": max(values)}
            print(f"  {name:<18} {macro:<18} {count:>5} {duty:>7.2f}% {each:>6.3f} mW {each * count:>6.3f} mW")
        for level, names in (("partition", ["block buffer", "chip buffer", "accumulator bank"]),
                             ("top", ["matrix store", "delay line"])):
            total = sum(duties[name]["each_mw"] * duties[name]["count"] for name in names)
            divisor = 4 if level == "partition" else 1
            print(f"  added power of the {level}: {total / divisor:.2f} mW" + (" each" if divisor > 1 else ""))

        with open(os.path.join(options.out, "duties.json"), "w") as handle:
            json.dump({"windows": {run: count["window"] for run, count in counts.items()}, "classes": duties}, handle,
                      indent=1)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"sram: cannot check: {error}")
        failures += 1

    print(f"sram: {'FAIL' if failures else 'PASS'}, {failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
