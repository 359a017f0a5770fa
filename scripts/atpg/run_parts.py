#!/usr/bin/env python3
# Work on every part of the capture model

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys


def say(message):
    print(f"parts: {message}", flush=True)


def fail(message):
    print(f"parts: FAIL {message}", flush=True)
    sys.exit(1)


def quaigh_counts(text):
    match = re.search(r"Kept (\d+) patterns, detecting (\d+)/(\d+) faults", text.replace("\r", "\n"))
    return None if match is None else tuple(int(group) for group in match.groups())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["atpg", "counts", "proof"])
    parser.add_argument("--parts", required=True)
    parser.add_argument("--quaigh")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault-sim")
    parser.add_argument("--pins", help="pin fault gates of the whole model")
    parser.add_argument("--logs", help="folder of quaigh's logs, if not the parts folder")
    parser.add_argument("--only", help="one part")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    with open(os.path.join(args.parts, "parts.txt")) as handle:
        parts = [line.split()[0] for line in handle if line.strip()]
    if args.only:
        parts = [part for part in parts if part == args.only]
    if not parts:
        fail(f"no parts in {args.parts}")

    def path(part, suffix, folder=None):
        return os.path.join(folder or args.parts, part + suffix)

    # Run quaigh's atpg on each part with the collapsed fault list
    def atpg(part):
        with open(path(part, ".log"), "w") as log:
            run = subprocess.run([args.quaigh, "atpg", path(part, ".bench"), "-o", path(part, ".patterns"),
                                  "--seed", str(args.seed)], stdout=log, stderr=subprocess.STDOUT)
        with open(path(part, ".log")) as log:
            counts = quaigh_counts(log.read())
        if run.returncode != 0 or counts is None:
            return part, f"quaigh exited with {run.returncode}, see {path(part, '.log')}"
        return part, None, counts

    # The fault simulator must find exactly the detected count that quaigh printed
    def counts(part):
        with open(path(part, ".log", args.logs)) as log:
            printed = quaigh_counts(log.read())
        if printed is None:
            return part, f"no 'Kept ... detecting' line in {path(part, '.log', args.logs)}"
        run = subprocess.run([args.fault_sim, path(part, ".bench"), path(part, ".patterns"), "--quaigh", "--unique"],
                             capture_output=True, text=True)
        match = re.search(r"detected (\d+) of (\d+) faults", run.stdout)
        if run.returncode != 0 or match is None:
            return part, f"fault_sim failed: {run.stdout.strip().splitlines()[-1:]}"
        simulated = (int(match.group(1)), int(match.group(2)))
        if simulated != printed[1:]:
            return part, (f"quaigh printed {printed[1]} of {printed[2]} faults detected, "
                          f"the fault simulator finds {simulated[0]} of {simulated[1]}")
        return part, None, simulated

    # Grade the pin faults of each part with its own patterns
    def proof(part):
        with open(args.pins) as handle:
            pin_gates = {line.split()[0] for line in handle if line.strip()}
        with open(path(part, ".bench")) as handle, open(path(part, ".pins"), "w") as out:
            for line in handle:
                if " = " in line:
                    gate = line.split(" = ")[0]
                    if gate in pin_gates:
                        out.write(f"{gate} 0\n{gate} 1\n")
        run = subprocess.run([args.fault_sim, path(part, ".bench"), path(part, ".patterns"), "--faults",
                              path(part, ".pins"), "--result", path(part, ".pin_result")], capture_output=True, text=True)
        if run.returncode != 0:
            return part, f"fault_sim failed: {run.stdout.strip().splitlines()[-1:]}"
        return part, None, None

    work = {"atpg": atpg, "counts": counts, "proof": proof}[args.action]
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for part, problem, *result in pool.map(work, parts):
            if problem:
                problems.append(f"{part}: {problem}")
                print(f"parts: {part}: {problem}", flush=True)
            elif args.action == "atpg":
                say(f"{part}: {result[0][0]} patterns, {result[0][1]} of {result[0][2]} faults detected")
            elif args.action == "counts":
                say(f"{part}: {result[0][0]} of {result[0][1]} detected, as quaigh printed")
    if problems:
        fail(f"{len(problems)} of {len(parts)} parts failed the {args.action} step")
    say(f"{args.action} done on {len(parts)} parts")


if __name__ == "__main__":
    main()
