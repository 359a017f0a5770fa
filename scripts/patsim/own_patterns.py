#!/usr/bin/env python3
# Bring-up scan patterns

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import patterns

CONSTANTS = {"test_mode": 1, "core_rst_n": 1, "ring_rst_n": 1, "trst_n": 0, "tck": 0}
CLOCKS = ["core_clk", "ring_clk"]


def make(arguments):
    chains, _ = patterns.read_chain_report(arguments.chain_report)
    ports = patterns.port_bits(patterns.read_netlist_ports(arguments.netlist, arguments.top))
    scan_ports = {f"scan_in[{c}]" for c in chains} | {f"scan_out[{c}]" for c in chains}
    fixed = set(CONSTANTS) | set(CLOCKS) | {"scan_en"} | scan_ports
    inputs = [name for name, direction in ports.items() if direction == "input" and name not in fixed]
    outputs = [name for name, direction in ports.items() if direction == "output" and name not in scan_ports]
    generator = random.Random(arguments.seed)

    # Write the header
    lines = [f"format {patterns.FORMAT}", f"design {arguments.top}",
             f"netlist {arguments.netlist} {patterns.sha256(arguments.netlist)}", "period_ns 50",
             f"clocks {' '.join(CLOCKS)}", "scan_enable scan_en"]
    lines += [f"constant {name} {value}" for name, value in CONSTANTS.items()]
    lines.append(f"chains {len(chains)}")
    lines += [f"chain {c} {len(chains[c])} scan_in[{c}] scan_out[{c}]" for c in sorted(chains)]
    lines.append(f"inputs {len(inputs)} {' '.join(inputs)}")
    lines.append(f"outputs {len(outputs)} {' '.join(outputs)}")

    # Write the chain test, then random loads whose responses are left unknown
    # The chain test repeats 0011, so that every flip-flop sees both values and both transitions.
    lines.append("pattern 0 chain_test")
    for c in sorted(chains):
        text = "".join("0011"[i % 4] for i in range(len(chains[c])))
        lines.append(f"load {c} {text}")
    for c in sorted(chains):
        text = "".join("0011"[i % 4] for i in range(len(chains[c])))
        lines.append(f"unload {c} {text}")
    lines.append("end")
    for number in range(1, arguments.count + 1):
        lines.append(f"pattern {number}")
        for c in sorted(chains):
            lines.append(f"load {c} {''.join(generator.choice('01') for _ in chains[c])}")
        lines.append(f"force {''.join(generator.choice('01') for _ in inputs)}")
        lines.append(f"measure {'X' * len(outputs)}")
        lines.append("capture")
        for c in sorted(chains):
            lines.append(f"unload {c} {'X' * len(chains[c])}")
        lines.append("end")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"own-patterns: wrote the chain test and {arguments.count} random patterns to {arguments.out}")


# Fill the unload and measure strings with the values that a simulation recorded
def fill(arguments):
    unloads = {}
    measures = {}
    with open(arguments.record) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "u":
                bits = fields[3][::-1]
                unloads.setdefault(int(fields[1]), {})[int(fields[2])] = bits
            elif fields[0] == "m":
                measures[int(fields[1])] = fields[2][::-1]
    read = patterns.read(arguments.patterns)
    header = next(read)
    lengths = header.lengths()
    out = []
    for line in open(arguments.patterns):
        fields = line.split()
        if fields and fields[0] == "pattern":
            break
        out.append(line.rstrip("\n"))

    def value(character):
        return character.upper() if character in "01" else "X"

    for pattern in read:
        if pattern.tap:
            sys.exit(f"own-patterns: FAIL {arguments.patterns} holds TAP blocks, which fill does not handle")
        cycles = unloads.get(pattern.number)
        if cycles is None:
            sys.exit(f"own-patterns: FAIL the record holds no unload of pattern {pattern.number}")
        out.append(f"pattern {pattern.number}" + (" chain_test" if pattern.chain_test else ""))
        for c in range(len(lengths)):
            out.append(f"load {c} {pattern.loads[c]}")
        if not pattern.chain_test:
            out.append(f"force {pattern.force}")
            out.append(f"measure {''.join(value(ch) for ch in measures[pattern.number])}")
            out.append("capture")
        for c, length in enumerate(lengths):
            text = "".join(value(cycles[length - 1 - i][c]) for i in range(length))
            out.append(f"unload {c} {text}")
        out.append("end")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"own-patterns: wrote {arguments.out} with the recorded responses")


def main():
    parser = argparse.ArgumentParser(description="Write bring-up scan patterns, or fill in recorded responses")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("make")
    writer.add_argument("--netlist", required=True)
    writer.add_argument("--chain-report", required=True)
    writer.add_argument("--top", default="galley_frc")
    writer.add_argument("--count", type=int, default=10)
    writer.add_argument("--seed", type=int, default=1)
    writer.add_argument("--out", required=True)
    filler = commands.add_parser("fill")
    filler.add_argument("--patterns", required=True)
    filler.add_argument("--record", required=True)
    filler.add_argument("--out", required=True)
    arguments = parser.parse_args()
    make(arguments) if arguments.command == "make" else fill(arguments)


if __name__ == "__main__":
    main()
