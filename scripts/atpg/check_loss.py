#!/usr/bin/env python3
# Loss check of the compacted patterns

import argparse
import sys


def fail(message):
    print(f"loss-check: FAIL {message}", flush=True)
    sys.exit(1)


def read_result(path):
    result = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4 or not words[2].isdigit():
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
            result[(words[0], words[1])] = int(words[2])
    if not result:
        fail(f"{path} grades no fault")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="grade of the uncompacted patterns")
    parser.add_argument("--graded", required=True, help="grade of the compacted patterns, made the same way")
    parser.add_argument("--lost", help="write every lost fault here")
    args = parser.parse_args()

    reference = read_result(args.reference)
    graded = read_result(args.graded)
    if reference.keys() != graded.keys():
        missing = len(reference.keys() - graded.keys()) + len(graded.keys() - reference.keys())
        fail(f"{args.reference} and {args.graded} do not grade the same faults ({missing} differ)")
    wanted = sum(1 for count in reference.values() if count)
    kept = sum(1 for count in graded.values() if count)
    lost = [key for key, count in reference.items() if count and not graded[key]]
    gained = sum(1 for key, count in graded.items() if count and not reference[key])
    print(f"loss-check: {len(reference)} faults, {wanted} detected by {args.reference}, {kept} by {args.graded}",
          flush=True)
    if args.lost:
        with open(args.lost, "w") as out:
            out.write("# Faults that the uncompacted patterns detect and the compacted ones miss: gate value\n")
            for gate, value in lost:
                out.write(f"{gate} {value}\n")
    if lost:
        for gate, value in lost[:50]:
            print(f"loss-check: lost {gate} stuck at {value}, detected {reference[(gate, value)]} times before", flush=True)
        if len(lost) > 50:
            print(f"loss-check: and {len(lost) - 50} more" + (f", all in {args.lost}" if args.lost else ""), flush=True)
        fail(f"{len(lost)} faults that the uncompacted patterns detect are lost")
    print(f"loss-check: PASS, no fault lost ({gained} detected only by the compacted patterns)", flush=True)


if __name__ == "__main__":
    main()
