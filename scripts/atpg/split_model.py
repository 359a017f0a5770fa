#!/usr/bin/env python3
# Split the capture model into output cones

import argparse
import os
import re
import sys


def say(message):
    print(f"split-model: {message}", flush=True)


def read_bench(path):
    inputs, outputs, gates, order = [], [], {}, []
    pattern = re.compile(r"(\S+) = (?:(\w+)\((.*)\)|(vdd|gnd))$")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("INPUT("):
                inputs.append(line[6:-1])
            elif line.startswith("OUTPUT("):
                outputs.append(line[7:-1])
            else:
                match = pattern.match(line)
                if not match:
                    sys.exit(f"split-model: FAIL {path}: unparsed line '{line}'")
                name = match.group(1)
                if match.group(4):
                    gates[name] = (match.group(4), [])
                else:
                    gates[name] = (match.group(2), [s.strip() for s in match.group(3).split(",")])
                order.append(name)
    return inputs, outputs, gates, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench")
    parser.add_argument("--gates", type=int, default=10000, help="gate count at which a part is closed")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    inputs, outputs, gates, order = read_bench(args.bench)
    position = {name: index for index, name in enumerate(order)}
    input_index = {name: index for index, name in enumerate(inputs)}
    say(f"{args.bench}: {len(inputs)} inputs, {len(outputs)} outputs, {len(gates)} gates")

    def cone(starts, known):
        found = []
        stack = [s for s in starts if s in gates and s not in known]
        while stack:
            gate = stack.pop()
            if gate in known:
                continue
            known.add(gate)
            found.append(gate)
            stack.extend(s for s in gates[gate][1] if s in gates and s not in known)
        return found

    # Place the largest cones first, each in the part that shares most of its gates and still has room
    cones = {output: cone([output], set()) for output in dict.fromkeys(outputs)}
    parts = []
    member = {}
    for output in sorted(cones, key=lambda name: (-len(cones[name]), name)):
        gates_of = cones[output]
        shared = {}
        for gate in gates_of:
            for number in member.get(gate, ()):
                shared[number] = shared.get(number, 0) + 1
        best = None
        for number, count in sorted(shared.items(), key=lambda item: (-item[1], item[0])):
            if len(parts[number][1]) + len(gates_of) - count <= max(args.gates, len(gates_of)):
                best = number
                break
        if best is None and parts and len(parts[-1][1]) + len(gates_of) <= args.gates:
            best = len(parts) - 1
        if best is None:
            best = len(parts)
            parts.append(([], set()))
        parts[best][0].append(output)
        for gate in gates_of:
            if gate not in parts[best][1]:
                parts[best][1].add(gate)
                member.setdefault(gate, []).append(best)
    for part_outputs, part_gates in parts:
        part_outputs.sort(key=outputs.index)
    observed = set().union(*(part[1] for part in parts)) if parts else set()

    # Gates that reach no output go to parts of their own, with their fan-in, so that quaigh still sees every fault
    unobserved = [gate for gate in order if gate not in observed]
    start = 0
    while start < len(unobserved):
        chunk = set()
        while start < len(unobserved) and len(chunk) < args.gates:
            cone([unobserved[start]], chunk)
            start += 1
        parts.append(([], chunk))
    say(f"{len(parts)} parts, {len(unobserved)} gates reach no output, "
        f"{sum(len(p[1]) for p in parts)} gates in all parts ({sum(len(p[1]) for p in parts) / len(gates):.2f} a gate)")

    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "parts.txt"), "w") as listing:
        for number, (part_outputs, part_gates) in enumerate(parts):
            name = f"part_{number:03d}"
            used = set()
            for gate in part_gates:
                used.update(s for s in gates[gate][1] if s in input_index)
            part_inputs = sorted(used, key=input_index.get)
            spare = not part_outputs
            with open(os.path.join(args.output, name + ".bench"), "w") as out:
                out.write(f"# Part {number} of {args.bench} written by scripts/atpg/split_model.py\n")
                for signal in part_inputs:
                    out.write(f"INPUT({signal})\n")
                if spare:
                    out.write("INPUT(spare)\nOUTPUT(spare/observe)\nspare/observe = BUF(spare)\n")
                for signal in part_outputs:
                    out.write(f"OUTPUT({signal})\n")
                for gate in sorted(part_gates, key=position.get):
                    kind, operands = gates[gate]
                    if kind in ("vdd", "gnd"):
                        out.write(f"{gate} = {kind}\n")
                    else:
                        out.write(f"{gate} = {kind}({', '.join(operands)})\n")
            listing.write(f"{name} {len(part_inputs) + spare} {len(part_outputs) + spare} {len(part_gates) + spare}\n")
    say(f"wrote {len(parts)} parts to {args.output}")


if __name__ == "__main__":
    main()
