#!/usr/bin/env python3
# Memory test of all 45 macros on the netlists

import argparse
import glob
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time

PERIOD_NS = "0.8889"
BENCH = "tests/bist_fault/netlist/lcs_mbist_bench.sv"
BENCH_TOP = "lcs_mbist_bench"
STAGES = {
    "final": ("routed netlists", "build/lcs_part/final.v", "build/lcs_top/final.v"),
    "synth": ("synthesized netlists", "build/lcs_part/synth.v", "build/lcs_top/synth.v"),
}


class CheckError(Exception):
    pass


class Case:
    def __init__(self, name, expected, test="regs_bist", model=None, instance=None):
        self.name = name
        self.expected = expected
        self.test = test
        self.model = model
        self.instance = instance


def load_cases(path):
    cases = []
    folder = os.path.dirname(path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 4:
                raise CheckError(f"{path}:{number}: give a name, a model, an instance and a BIST_RESULT")
            name, model, instance, expected = words
            model = os.path.join(folder, model)
            if not os.path.isfile(model):
                raise CheckError(f"{path}:{number}: no model at {model}")
            cases.append(Case(name, int(expected, 16), "bist_fault", model, instance))
    if not cases:
        raise CheckError(f"no cases in {path}")
    return cases


def command_for(case, options, work):
    if options.stage == "rtl":
        if not options.sim:
            raise CheckError("give the simulator command with --sim")

        # Take the design's RTL and the testbench's models, with each given model swapped in
        with open("design.json") as handle:
            files = json.load(handle)["files"] + sorted(glob.glob("tb/models/*.v"))
        swaps = {os.path.basename(path): path for path in options.model + ([case.model] if case.model else [])}
        files = [swaps.get(os.path.basename(name), name) for name in files]
        missing = [name for name in files if not os.path.isfile(name)]
        if missing:
            raise CheckError(f"missing sources: {', '.join(missing)}")
        filelist = os.path.join(work, "files.f")
        with open(filelist, "w") as handle:
            handle.write("\n".join(files) + "\n")
        command = [*shlex.split(options.sim), "--top", BENCH_TOP, "-f", filelist]
    else:
        netlists = STAGES[options.stage][1:]
        for path in netlists:
            if not os.path.isfile(path):
                raise CheckError(f"no netlist at {path}")
        command = [*shlex.split(options.netlist_sim), "--top", BENCH_TOP, "--work", work,
                   "--netlist", netlists[0], "--netlist", netlists[1]]
        for model in options.model + ([case.model] if case.model else []):
            command += ["--model", model]
    command += [BENCH, "tb/lcs_tb.sv", f"+test={case.test}", f"+period_ns={PERIOD_NS}"]
    if case.test == "bist_fault":
        command.append(f"+bist_result={case.expected:03x}")
    if case.instance:
        command.append(f"+fault_instance={case.instance}")
    return command


def simulate(case, options, work, label):
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, "sim.log")
    command = command_for(case, options, work)
    print(f"mbist: case {case.name} on the {label}, expecting BIST_RESULT {case.expected:03x}", flush=True)
    started = time.time()

    # Run in a process group of its own, so that a time-out ends the simulator and nothing else
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"case {case.name} timed out after {options.timeout} s, log {log}")
    seconds = time.time() - started
    print(f"mbist: simulation ended with exit {code} after {seconds:.0f} s, log {log}")
    return log, code, seconds


def judge(case, text, code, report):
    # The test must finish, and BIST_RESULT must read exactly what the case expects
    finished = re.search(r"memory test done (\S+) ns after its start", text)
    length = f"{float(finished[1]) / 1000:.1f} us" if finished else "none"
    report("memory test finished", f"after {length}" if finished else "never", bool(finished))
    measured = None
    if finished:
        read = re.search(r"BIST_RESULT read (\w+)", text[finished.end():])
        measured = read[1] if read else None
    value = int(measured, 16) if measured and re.fullmatch(r"[0-9a-fA-F]+", measured) else None
    shown = "none" if measured is None else f"{value:03x}" if value is not None else measured
    if measured is None:
        figure = "never read after the test"
    elif value == case.expected:
        figure = f"reads {shown}"
    else:
        figure = f"reads {shown}, expected {case.expected:03x}"
    report("BIST_RESULT", figure, value == case.expected)

    status = re.search(r"^ERROR.*after the memory test: STATUS (\w+)", text, re.M)
    expected_status = "done, failure flagged" if case.test == "bist_fault" else "done, no failure"
    report("STATUS after the test", f"reads {status[1]}" if status else expected_status,
           bool(finished) and not status)

    # A faulty case must have put its fault into exactly one macro
    if case.model and case.instance:
        sites = re.findall(r"^fault model: (\S+):", text, re.M)
        shown_sites = [re.sub(r"^.*?\.dut\.", "", site) for site in sites]
        report("faulty instances", ", ".join(shown_sites) if sites else "none", len(sites) == 1)

    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    passed = code in (0, None) and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    errors = len(re.findall(r"^ERROR", text, re.M))
    if passed:
        figure = "BENCH PASS"
    elif code not in (0, None):
        figure = f"exit {code}, {errors} errors"
    else:
        figure = f"failed, {errors} errors"
    report(f"{case.test} case", figure, passed)

    return shown, length


def main():
    parser = argparse.ArgumentParser(description="The bench's memory-test cases on the netlists of both levels")
    parser.add_argument("--stage", choices=[*STAGES, "rtl"], default="final",
                        help="netlists to run; rtl runs the RTL and serves the bad-input cases")
    parser.add_argument("--out", default="build/power/mbist")
    parser.add_argument("--netlist-sim", default="tools/netlist_sim.sh", help="netlist simulation command")
    parser.add_argument("--sim", help="simulator command, needed with --stage rtl")
    parser.add_argument("--model", action="append", default=[], help="a macro model that replaces the good one")
    parser.add_argument("--faults", help="file of faulty-macro cases to run after the good one")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a case may take")
    parser.add_argument("--log", help="judge this log of the good case only, without a run")
    options = parser.parse_args()

    failures = 0
    rows = []
    started = time.time()

    def report(name, figure, passed):
        nonlocal failures
        failures += 0 if passed else 1
        print(f"  {name:<34} {figure:<48} {'ok' if passed else 'FAIL'}")

    label = STAGES[options.stage][0] if options.stage in STAGES else "RTL"
    cases = [Case("good", 0)]
    try:
        if options.faults:
            if options.log:
                raise CheckError("--log judges the good case alone, without --faults")
            cases += load_cases(options.faults)
    except (CheckError, OSError, ValueError) as error:
        print(f"mbist: cannot check: {error}")
        failures += 1
        cases = []

    for case in cases:
        before = failures
        seconds = None
        try:
            code = None
            log = options.log
            if not log:
                work = os.path.join(options.out, options.stage, case.name) if options.faults \
                    else os.path.join(options.out, options.stage)
                log, code, seconds = simulate(case, options, work, label)
            if not os.path.isfile(log):
                raise CheckError(f"no log at {log}")
            with open(log) as handle:
                text = handle.read()
            measured, test_time = judge(case, text, code, report)
        except (CheckError, OSError, ValueError, KeyError) as error:
            print(f"mbist: cannot check: {error}")
            failures += 1
            measured, test_time = "none", "none"
        rows.append((case, measured, test_time, seconds, failures == before))

    # Summary of the cases
    if options.faults:
        netlists = " inside ".join(STAGES[options.stage][1:]) if options.stage in STAGES else "the RTL"
        print(f"mbist: cases on {netlists}")
        print(f"  {'case':<14} {'faulty instance':<28} {'expected':<9} {'measured':<9} {'memory test':<12} "
              f"{'run':<6} result")
        for case, measured, test_time, seconds, passed in rows:
            run = f"{seconds:.0f} s" if seconds is not None else "none"
            print(f"  {case.name:<14} {case.instance or 'none':<28} {case.expected:03x}{'':<6} {measured:<9} "
                  f"{test_time:<12} {run:<6} {'pass' if passed else 'FAIL'}")
        print(f"mbist: {len(rows)} cases in {time.time() - started:.0f} s")

    print(f"mbist: {label}: {'FAIL' if failures else 'PASS'}, {failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
