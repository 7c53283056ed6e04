#!/usr/bin/env python3
# Memory test of all 45 macros on the netlists

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

PERIOD_NS = "0.8889"
STAGES = {
    "final": ("routed netlists", "build/lcs_part/final.v", "build/lcs_top/final.v"),
    "synth": ("synthesized netlists", "build/lcs_part/synth.v", "build/lcs_top/synth.v"),
}


class CheckError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description="The bench's memory-test case on the netlists of both levels")
    parser.add_argument("--stage", choices=[*STAGES, "rtl"], default="final",
                        help="netlists to run; rtl runs the RTL and serves the bad-input cases")
    parser.add_argument("--out", default="build/power/mbist")
    parser.add_argument("--netlist-sim", default="tools/netlist_sim.sh", help="netlist simulation command")
    parser.add_argument("--sim", help="simulator command, needed with --stage rtl")
    parser.add_argument("--model", action="append", default=[], help="a macro model that replaces the good one")
    parser.add_argument("--log", help="judge this log only, without a run")
    options = parser.parse_args()

    failures = 0

    def report(name, figure, passed):
        nonlocal failures
        failures += 0 if passed else 1
        print(f"  {name:<34} {figure:<48} {'ok' if passed else 'FAIL'}")

    label = STAGES[options.stage][0] if options.stage in STAGES else "RTL"
    try:
        log = options.log
        if not log:
            work = os.path.join(options.out, options.stage)
            os.makedirs(work, exist_ok=True)
            log = os.path.join(work, "sim.log")
            if options.stage == "rtl":
                if not options.sim:
                    raise CheckError("give the simulator command with --sim")
                # Take the design's RTL and the testbench's models, with each given model swapped in
                with open("design.json") as handle:
                    files = json.load(handle)["files"] + sorted(glob.glob("tb/models/*.v"))
                swaps = {os.path.basename(path): path for path in options.model}
                files = [swaps.get(os.path.basename(name), name) for name in files]
                missing = [name for name in files if not os.path.isfile(name)]
                if missing:
                    raise CheckError(f"missing sources: {', '.join(missing)}")
                filelist = os.path.join(work, "files.f")
                with open(filelist, "w") as handle:
                    handle.write("\n".join(files) + "\n")
                command = [*shlex.split(options.sim), "--top", "lcs_tb", "-f", filelist]
            else:
                netlists = STAGES[options.stage][1:]
                for path in netlists:
                    if not os.path.isfile(path):
                        raise CheckError(f"no netlist at {path}")
                command = [*shlex.split(options.netlist_sim), "--top", "lcs_tb", "--work", work,
                           "--netlist", netlists[0], "--netlist", netlists[1]]
                for model in options.model:
                    command += ["--model", model]
            command += ["tb/lcs_tb.sv", "+test=regs_bist", f"+period_ns={PERIOD_NS}"]
            print(f"mbist: running the memory-test case on the {label}", flush=True)
            started = time.time()
            with open(log, "w") as handle:
                code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
            print(f"mbist: simulation ended with exit {code} after {time.time() - started:.0f} s, log {log}")
        if not os.path.isfile(log):
            raise CheckError(f"no log at {log}")
        text = open(log).read()

        # The test must finish, and BIST_RESULT and STATUS must show no failing macro
        finished = re.search(r"memory test finished after (\S+) us", text)
        report("memory test finished", f"after {finished[1]} us" if finished else "never", bool(finished))
        result = re.search(r"^ERROR.*memory test result: register 09 reads (\w+)", text, re.M)
        status = re.search(r"^ERROR.*after the memory test: STATUS (\w+)", text, re.M)
        report("BIST_RESULT", f"reads {result[1]}" if result else "reads 0, no failing macro",
               bool(finished) and not result)
        report("STATUS after the test", f"reads {status[1]}" if status else "done, no failure",
               bool(finished) and not status)
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        passed = bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text
        errors = len(re.findall(r"^ERROR", text, re.M))
        report("regs_bist case", "BENCH PASS" if passed else f"failed, {errors} errors", passed)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"mbist: cannot check: {error}")
        failures += 1

    print(f"mbist: {label}: {'FAIL' if failures else 'PASS'}, {failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
