#!/usr/bin/env python3
# Bad inputs for the pattern simulation and the fault injection

import argparse
import glob
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
TAG = "patsim-cases"


def log(text):
    print(f"{TAG}: {text}", flush=True)


def expectation(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("# expect: "):
                return line[len("# expect: "):].strip()
    return None


def run(command, log_path):
    with open(log_path, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log_path) as handle:
        return status, handle.read()


def main():
    parser = argparse.ArgumentParser(description="Show the pattern simulation and the fault injection failing on bad inputs")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain-report", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=6)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    common = ["--netlist", arguments.netlist, "--chain-report", arguments.chain_report, "--liberty", arguments.liberty,
              "--macros", arguments.macros, "--jobs", str(arguments.jobs)]
    cases = sorted(glob.glob(os.path.join(arguments.cases, "patsim_*.sed")) +
                   glob.glob(os.path.join(arguments.cases, "patsim_*.faults")))
    if not cases:
        log(f"FAIL no cases {arguments.cases}/patsim_*.sed or patsim_*.faults")
        sys.exit(1)
    failed = 0
    for case in cases:
        name = os.path.splitext(os.path.basename(case))[0]
        expect = expectation(case)
        if not expect:
            log(f"{name}: FAIL no '# expect:' line")
            failed += 1
            continue
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        start = time.time()

        # Edit the pattern file and simulate it
        if case.endswith(".sed"):
            edited = os.path.join(folder, "patterns.txt")
            with open(edited, "w") as handle:
                subprocess.run(["sed", "-f", case, arguments.patterns], stdout=handle, check=True)
            changed = subprocess.run(["cmp", "-s", arguments.patterns, edited]).returncode != 0
            if not changed:
                log(f"{name}: FAIL the script changed nothing in {arguments.patterns}")
                failed += 1
                continue
            log(f"{name}: pattern simulation of the edited pattern file")
            command = [sys.executable, os.path.join(HERE, "pattern_sim.py"), "--patterns", edited, "--out", folder,
                       "--icarus-patterns", "all"] + common

        # Inject the faults of a bad fault list
        else:
            log(f"{name}: fault injection of {case}")
            command = [sys.executable, os.path.join(HERE, "fault_injection.py"), "--patterns", arguments.patterns,
                       "--faults", case, "--out", folder] + common
        status, output = run(command, os.path.join(folder, "run.log"))
        caught = [line for line in output.splitlines() if expect in line]
        if status != 0 and caught:
            log(f"{name}: PASS in {time.time() - start:.0f} s, caught: {caught[0].strip()}")
        else:
            log(f"{name}: FAIL expected '{expect}' and a failing check, got status {status}, see {folder}/run.log")
            failed += 1
    if failed:
        log(f"FAIL {failed} of {len(cases)} bad inputs not caught")
        sys.exit(1)
    log(f"PASS all {len(cases)} bad inputs caught")


if __name__ == "__main__":
    main()
