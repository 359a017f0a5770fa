#!/usr/bin/env python3
# Bad inputs for the pattern simulation and the fault injection

import argparse
import glob
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import patterns

TAG = "patsim-cases"


def log(text):
    print(f"{TAG}: {text}", flush=True)


def comment(path, key):
    with open(path) as handle:
        for line in handle:
            if line.startswith(f"# {key}: "):
                return line[len(f"# {key}: "):].strip()
    return None


def has_tap_blocks(path):
    reader = patterns.read(path)
    next(reader)
    return any(record.tap for record in reader)


def first_instance(netlist, cell):
    declaration = re.compile(rf"^\s*{cell}\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = declaration.match(line)
            if match:
                return match.group(1).lstrip("\\")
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
    parser.add_argument("--only", help="comma-separated case names, by default every case")
    parser.add_argument("--only-tap", action="store_true", help="only the cases that need TAP blocks")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    common = ["--netlist", arguments.netlist, "--chain-report", arguments.chain_report, "--liberty", arguments.liberty,
              "--macros", arguments.macros, "--jobs", str(arguments.jobs)]
    cases = sorted(glob.glob(os.path.join(arguments.cases, "patsim_*.sed")) +
                   glob.glob(os.path.join(arguments.cases, "patsim_*.faults")))
    if arguments.only:
        wanted = set(arguments.only.split(","))
        unknown = wanted - {os.path.splitext(os.path.basename(case))[0] for case in cases}
        if unknown:
            log(f"FAIL no case {', '.join(sorted(unknown))} in {arguments.cases}")
            sys.exit(1)
        cases = [case for case in cases if os.path.splitext(os.path.basename(case))[0] in wanted]
    if arguments.only_tap:
        cases = [case for case in cases if comment(case, "needs") == "tap"]
    if not cases:
        log(f"FAIL no cases {arguments.cases}/patsim_*.sed or patsim_*.faults")
        sys.exit(1)
    try:
        tap = has_tap_blocks(arguments.patterns)
    except patterns.PatternError as problem:
        log(f"FAIL {problem}")
        sys.exit(1)
    failed = 0
    not_run = []
    for case in cases:
        name = os.path.splitext(os.path.basename(case))[0]
        expect = comment(case, "expect")
        if not expect:
            log(f"{name}: FAIL no '# expect:' line")
            failed += 1
            continue

        # A TAP case needs TAP blocks in the pattern file, which the small case of header_parser does not have
        needs = comment(case, "needs")
        if needs not in (None, "tap"):
            log(f"{name}: FAIL unknown '# needs: {needs}'")
            failed += 1
            continue
        if needs == "tap" and not tap:
            log(f"{name}: NOT RUN, {arguments.patterns} holds no TAP block")
            not_run.append(name)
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

        # Inject the faults of a bad fault list, naming the netlist's own tie cell where the case asks for it
        else:
            faults = case
            with open(case) as handle:
                listing = handle.read()
            if "{tiehi}" in listing:
                tie = first_instance(arguments.netlist, "sg13g2_tiehi")
                if tie is None:
                    log(f"{name}: FAIL {arguments.netlist} has no sg13g2_tiehi for {{tiehi}}")
                    failed += 1
                    continue
                faults = os.path.join(folder, os.path.basename(case))
                with open(faults, "w") as handle:
                    handle.write(listing.replace("{tiehi}", tie))
                log(f"{name}: {{tiehi}} is {tie}")
            log(f"{name}: fault injection of {faults}")
            command = [sys.executable, os.path.join(HERE, "fault_injection.py"), "--patterns", arguments.patterns,
                       "--faults", faults, "--out", folder] + common
        status, output = run(command, os.path.join(folder, "run.log"))
        caught = [line for line in output.splitlines() if expect in line]
        if status != 0 and caught:
            log(f"{name}: PASS in {time.time() - start:.0f} s, caught: {caught[0].strip()}")
        else:
            log(f"{name}: FAIL expected '{expect}' and a failing check, got status {status}, see {folder}/run.log")
            failed += 1
    skipped = f"; not run, for want of TAP blocks: {', '.join(not_run)}" if not_run else ""
    if failed:
        log(f"FAIL {failed} of {len(cases) - len(not_run)} bad inputs not caught{skipped}")
        sys.exit(1)
    if len(not_run) == len(cases):
        log(f"FAIL no bad input could run{skipped}")
        sys.exit(1)
    log(f"PASS all {len(cases) - len(not_run)} bad inputs that could run were caught{skipped}")


if __name__ == "__main__":
    main()
