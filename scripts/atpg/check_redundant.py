#!/usr/bin/env python3
# Check redundant faults with quaigh's equivalence checker

import argparse
import concurrent.futures
import os
import random
import subprocess
import threading
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from split_model import read_bench  # noqa: E402


def say(message):
    print(f"check-redundant: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--candidates", required=True, help="lines of gate and stuck value")
    parser.add_argument("--quaigh", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--patterns", required=True, help="patterns for the faults that turn out testable")
    args = parser.parse_args()

    inputs, outputs, gates, order = read_bench(args.bench)
    position = {name: index for index, name in enumerate(order)}
    input_position = {name: index for index, name in enumerate(inputs)}
    output_set = set(outputs)
    users = {}
    for gate, (kind, operands) in gates.items():
        for signal in operands:
            users.setdefault(signal, []).append(gate)
    candidates = []
    with open(args.candidates) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                gate, value = line.split()
                candidates.append((gate, int(value)))
    os.makedirs(args.work, exist_ok=True)
    say(f"{len(candidates)} faults to check with {args.quaigh} equiv --sat-only, {args.jobs} at a time")

    # Write the cone of the outputs that a fault reaches, once as it is and once with the fault
    def check(item):
        number, (gate, value) = item
        reached, stack = set(), [gate]
        while stack:
            current = stack.pop()
            if current in reached:
                continue
            reached.add(current)
            stack.extend(users.get(current, ()))
        cone_outputs = [name for name in dict.fromkeys(outputs) if name in reached]
        if not cone_outputs:
            return gate, value, "equivalent", None, 0
        cone, stack = set(), list(cone_outputs)
        while stack:
            current = stack.pop()
            if current in cone or current not in gates:
                continue
            cone.add(current)
            stack.extend(gates[current][1])
        cone_inputs = sorted({s for g in cone for s in gates[g][1] if s in input_position}, key=input_position.get)
        texts = []
        for faulty in (False, True):
            lines = [f"INPUT({name})" for name in cone_inputs] or ["INPUT(spare)"]
            lines += [f"OUTPUT({name})" for name in cone_outputs]
            for name in sorted(cone, key=position.get):
                kind, operands = gates[name]
                if faulty and name == gate:
                    lines.append(f"{name} = {'vdd' if value else 'gnd'}")
                elif kind in ("vdd", "gnd"):
                    lines.append(f"{name} = {kind}")
                else:
                    lines.append(f"{name} = {kind}({', '.join(operands)})")
            texts.append("\n".join(lines) + "\n")
        good = os.path.join(args.work, f"check_{threading.get_ident()}_good.bench")
        bad = os.path.join(args.work, f"check_{threading.get_ident()}_faulty.bench")
        with open(good, "w") as out:
            out.write(texts[0])
        with open(bad, "w") as out:
            out.write(texts[1])
        run = subprocess.run([args.quaigh, "equiv", good, bad, "--sat-only"], capture_output=True, text=True)
        if "Networks are equivalent" in run.stdout and run.returncode == 0:
            return gate, value, "equivalent", None, len(cone)
        if "Networks are not equivalent" in run.stdout:
            lines = run.stdout.splitlines()
            bits = lines[lines.index("Test pattern:") + 1].strip()
            # quaigh 0.0.5 prints each bit of its test pattern inverted
            bits = "".join("1" if bit == "0" else "0" for bit in bits)
            return gate, value, "testable", dict(zip(cone_inputs, bits)), len(cone)
        return gate, value, "undecided", None, len(cone)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for done, result in enumerate(pool.map(check, enumerate(candidates)), 1):
            results.append(result)
            if done % 500 == 0:
                say(f"{done} of {len(candidates)} checked")

    # Pack the test patterns of the testable faults, each over its own cone's inputs, into as few patterns as agree
    packed = []
    assignments = [result[3] for result in results if result[3]]
    for assignment in sorted(assignments, key=lambda item: -len(item)):
        for bits in packed:
            if all(bits.get(name, value) == value for name, value in assignment.items()):
                bits.update(assignment)
                break
        else:
            packed.append(dict(assignment))

    rng = random.Random(args.seed)
    counts = {}
    with open(args.result, "w") as out:
        out.write("# gate value verdict cone_gates, written by scripts/atpg/check_redundant.py\n")
        for gate, value, verdict, assignment, size in results:
            counts[verdict] = counts.get(verdict, 0) + 1
            out.write(f"{gate} {value} {verdict} {size}\n")
    with open(args.patterns, "w") as out:
        out.write("* Patterns for faults that quaigh's atpg left undetected, written by scripts/atpg/check_redundant.py\n")
        for number, assignment in enumerate(packed, 1):
            out.write(f"{number}: {''.join(assignment.get(name) or rng.choice('01') for name in inputs)}\n")
    say(", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items())))
    say(f"{len(assignments)} test patterns packed into {len(packed)}")


if __name__ == "__main__":
    main()
