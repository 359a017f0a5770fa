#!/usr/bin/env python3
# Merge the patterns of the model parts

import argparse
import os
import random
import sys


def say(message):
    print(f"merge-patterns: {message}", flush=True)


def bench_inputs(path):
    names = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("INPUT("):
                names.append(line.strip()[6:-1])
    return names


def read_patterns(path, width):
    patterns = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("*"):
                continue
            bits = line.split(":")[-1].strip()
            if len(bits) != width or set(bits) - {"0", "1"}:
                sys.exit(f"merge-patterns: FAIL {path}:{number}: pattern of {len(bits)} bits, expected {width}")
            patterns.append(bits)
    return patterns


def write_patterns(path, patterns):
    with open(path, "w") as out:
        out.write("* Merged patterns written by scripts/atpg/merge_patterns.py\n")
        for number, bits in enumerate(patterns, 1):
            out.write(f"{number}: {''.join(bits)}\n")


def read_result(path):
    result = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4:
                sys.exit(f"merge-patterns: FAIL {path}:{number}: unparsed line '{line.strip()}'")
            result[(words[0], words[1])] = (int(words[2]), None if words[3] == "-" else int(words[3]))
    return result


def restore(paths, width, output):
    reference_path, graded_path, source_path, base_path = paths
    reference = read_result(reference_path)
    graded = read_result(graded_path)
    if reference.keys() != graded.keys():
        sys.exit(f"merge-patterns: FAIL {reference_path} and {graded_path} grade different faults")
    source = read_patterns(source_path, width)
    base = read_patterns(base_path, width)
    lost = [key for key, (detections, first) in reference.items() if detections and not graded[key][0]]
    added = sorted({reference[key][1] for key in lost})
    for key in lost[:20]:
        say(f"lost {key[0]} stuck at {key[1]}, pattern {reference[key][1] + 1} of {source_path} added back")
    if len(lost) > 20:
        say(f"and {len(lost) - 20} more lost faults")
    write_patterns(output, [list(bits) for bits in base] + [list(source[number]) for number in added])
    say(f"{len(lost)} faults detected in {reference_path} are missed by {base_path}; {len(added)} patterns of "
        f"{source_path} added back, "
        f"{len(base) + len(added)} written to {output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="the whole model")
    parser.add_argument("--parts", required=True, help="folder with parts.txt, the part benches and their patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top-up", nargs=2, metavar=("GRADED", "BASE"),
                        help="add to the patterns in BASE, graded in GRADED, the part pattern that first detected each "
                             "pin fault that BASE misses")
    parser.add_argument("--extra", help="patterns over the model inputs to append in top-up mode")
    parser.add_argument("--select", nargs=2, metavar=("KEPT", "BASE"), help="write the patterns of BASE listed in KEPT")
    parser.add_argument("--restore", nargs=4, metavar=("REFERENCE", "GRADED", "SOURCE", "BASE"),
                        help="add to BASE, graded in GRADED, the pattern of SOURCE that REFERENCE names as the first "
                             "to detect each fault that BASE misses")
    args = parser.parse_args()

    inputs = bench_inputs(args.bench)
    if args.select:
        base = read_patterns(args.select[1], len(inputs))
        with open(args.select[0]) as handle:
            kept = [int(line) for line in handle if line.strip()]
        write_patterns(args.output, [base[number] for number in kept])
        say(f"{len(kept)} of {len(base)} patterns kept, written to {args.output}")
        return
    if args.restore:
        restore(args.restore, len(inputs), args.output)
        return
    position = {name: index for index, name in enumerate(inputs)}
    rng = random.Random(args.seed)
    parts = []
    with open(os.path.join(args.parts, "parts.txt")) as handle:
        for line in handle:
            name = line.split()[0]
            part_inputs = bench_inputs(os.path.join(args.parts, name + ".bench"))
            columns = [position.get(signal) for signal in part_inputs]
            patterns = read_patterns(os.path.join(args.parts, name + ".patterns"), len(part_inputs))
            parts.append((name, columns, patterns))
    say(f"{len(parts)} parts with {sum(len(p[2]) for p in parts)} patterns over {len(inputs)} inputs")

    def fill():
        return [rng.choice("01") for _ in inputs]

    if args.top_up:
        graded = {}
        with open(args.top_up[0]) as handle:
            for line in handle:
                if not line.startswith("#") and line.strip():
                    gate, value, detections, first = line.split()
                    graded[(gate, value)] = int(detections)
        wanted = {}
        for name, columns, patterns in parts:
            with open(os.path.join(args.parts, name + ".pin_result")) as handle:
                for line in handle:
                    if line.startswith("#") or not line.strip():
                        continue
                    gate, value, detections, first = line.split()
                    if int(detections) and not graded.get((gate, value)) and (gate, value) not in wanted:
                        wanted[(gate, value)] = (name, int(first))
        base = read_patterns(args.top_up[1], len(inputs))
        lookup = {name: (columns, patterns) for name, columns, patterns in parts}
        added = []
        for part, number in sorted(set(wanted.values())):
            columns, patterns = lookup[part]
            bits = fill()
            for column, value in zip(columns, patterns[number]):
                if column is not None:
                    bits[column] = value
            added.append(bits)
        extra = read_patterns(args.extra, len(inputs)) if args.extra else []
        write_patterns(args.output, [list(bits) for bits in base] + added + [list(bits) for bits in extra])
        say(f"{len(extra)} extra patterns appended")
        say(f"{len(wanted)} pin faults detected in the parts are missed by {args.top_up[1]}; "
            f"{len(added)} part patterns added, {len(base) + len(added) + len(extra)} written to {args.output}")
        return

    # Lay pattern k of every part over one pattern, the largest parts first, so that shared inputs keep the first value
    merged = []
    conflicts = 0
    for name, columns, patterns in sorted(parts, key=lambda part: -len(part[2])):
        for number, pattern in enumerate(patterns):
            if number == len(merged):
                merged.append((fill(), set()))
            bits, taken = merged[number]
            for column, value in zip(columns, pattern):
                if column is None:
                    continue
                if column in taken:
                    conflicts += bits[column] != value
                    continue
                bits[column] = value
                taken.add(column)
    write_patterns(args.output, [bits for bits, taken in merged])
    say(f"{len(merged)} merged patterns, {conflicts} part bits overruled by a larger part, written to {args.output}")


if __name__ == "__main__":
    main()
