#!/usr/bin/env python3
# Scan pattern file from the capture model's patterns

import argparse
import hashlib
import sys


def fail(message):
    print(f"write-patterns: FAIL {message}", flush=True)
    sys.exit(1)


def read_roles(path):
    roles = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            roles.append((words[1], words[2:]))
    return roles


def read_lines(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("*"):
                rows.append(line.split(":")[-1].strip())
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--inputs", required=True, help="model_inputs.txt")
    parser.add_argument("--outputs", required=True, help="model_outputs.txt")
    parser.add_argument("--patterns", required=True, help="patterns over the model inputs")
    parser.add_argument("--responses", required=True, help="good responses over the model outputs")
    parser.add_argument("--chain-count", type=int, required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--scan-in", required=True)
    parser.add_argument("--scan-out", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--quaigh-responses", help="the same patterns simulated by quaigh, to compare where known")
    parser.add_argument("--tap", help="the TAP's clock, mode, data in, reset, data out and data out enable ports")
    parser.add_argument("--tap-records", help="TAP blocks to append after the scan patterns")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    inputs = read_roles(args.inputs)
    outputs = read_roles(args.outputs)
    patterns = read_lines(args.patterns)
    responses = read_lines(args.responses)
    if len(patterns) != len(responses):
        fail(f"{len(patterns)} patterns but {len(responses)} responses")
    for number, (bits, response) in enumerate(zip(patterns, responses), 1):
        if len(bits) != len(inputs) or len(response) != len(outputs):
            fail(f"pattern {number} does not match the model's {len(inputs)} inputs and {len(outputs)} outputs")

    # Compare every known response with quaigh's own simulation
    if args.quaigh_responses:
        reference = read_lines(args.quaigh_responses)
        if len(reference) != len(responses):
            fail(f"quaigh simulated {len(reference)} patterns, {len(responses)} expected")
        known = 0
        for number, (ours, theirs) in enumerate(zip(responses, reference), 1):
            if len(ours) != len(theirs):
                fail(f"pattern {number}: quaigh gives {len(theirs)} outputs, {len(ours)} expected")
            for column, (mine, other) in enumerate(zip(ours, theirs)):
                if mine == "X":
                    continue
                known += 1
                if mine != other:
                    fail(f"pattern {number}: output {outputs[column][0]} is {mine}, quaigh simulates {other}")
        print(f"write-patterns: {known} known responses agree with quaigh's simulation", flush=True)

    # Chain positions of the loaded and captured bits
    lengths = [0] * args.chain_count
    load_column = {}
    for column, (name, role) in enumerate(inputs):
        if role[0] == "load":
            chain, index = int(role[1]), int(role[2])
            load_column[(chain, index)] = column
            lengths[chain] = max(lengths[chain], index + 1)
    unload_column = {}
    for column, (name, role) in enumerate(outputs):
        if role[0] == "unload":
            unload_column[(int(role[1]), int(role[2]))] = column
    for chain in range(args.chain_count):
        for index in range(lengths[chain]):
            if (chain, index) not in load_column:
                fail(f"chain {chain} has no loaded bit at index {index}")
    force = [(column, role[1]) for column, (name, role) in enumerate(inputs) if role[0] == "force"]
    measure = [(column, role[1]) for column, (name, role) in enumerate(outputs) if role[0] == "measure"]

    with open(args.netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()

    # TAP blocks, checked against the chains and inputs
    tap_lines = []
    if bool(args.tap) != bool(args.tap_records):
        fail("--tap and --tap-records go together")
    if args.tap_records:
        with open(args.tap_records) as handle:
            tap_lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
        for line in tap_lines:
            words = line.split()
            if words[0] == "load" and len(words[2]) != lengths[int(words[1])]:
                fail(f"TAP block load of chain {words[1]} has {len(words[2])} bits, the chain {lengths[int(words[1])]}")
            if words[0] == "force" and len(words[1]) != len(force):
                fail(f"TAP block force has {len(words[1])} bits, the inputs {len(force)}")
        if not any(line.startswith("tap_test ") for line in tap_lines):
            fail(f"{args.tap_records} holds no TAP block")

    with open(args.output, "w") as out:
        out.write("# Stuck-at scan patterns written by scripts/atpg/write_patterns.py\n")
        out.write(f"format galley_frc-scan-patterns {2 if tap_lines else 1}\n")
        out.write(f"design {args.design}\n")
        out.write(f"netlist {args.netlist} {digest}\n")
        out.write("period_ns 50\n")
        out.write(f"clocks {' '.join(args.clock)}\n")
        out.write(f"scan_enable {args.scan_enable}\n")
        for item in args.constant:
            port, value = item.split("=")
            out.write(f"constant {port} {value}\n")
        out.write(f"chains {args.chain_count}\n")
        for chain in range(args.chain_count):
            out.write(f"chain {chain} {lengths[chain]} {args.scan_in}[{chain}] {args.scan_out}[{chain}]\n")
        out.write(f"inputs {len(force)} {' '.join(bit for column, bit in force)}\n")
        out.write(f"outputs {len(measure)} {' '.join(bit for column, bit in measure)}\n")
        if tap_lines:
            out.write(f"tap {args.tap}\n")

        # The chain test shifts 0011 through every chain
        out.write("pattern 0 chain_test\n")
        for chain in range(args.chain_count):
            text = "".join("0011"[index % 4] for index in range(lengths[chain]))
            out.write(f"load {chain} {text}\n")
        for chain in range(args.chain_count):
            text = "".join("0011"[index % 4] for index in range(lengths[chain]))
            out.write(f"unload {chain} {text}\n")
        out.write("end\n")

        for number, (bits, response) in enumerate(zip(patterns, responses), 1):
            out.write(f"pattern {number}\n")
            for chain in range(args.chain_count):
                text = "".join(bits[load_column[(chain, index)]] for index in range(lengths[chain]))
                out.write(f"load {chain} {text}\n")
            out.write(f"force {''.join(bits[column] for column, bit in force)}\n")
            out.write(f"measure {''.join(response[column] for column, bit in measure)}\n")
            out.write("capture\n")
            for chain in range(args.chain_count):
                text = "".join(response[unload_column[(chain, index)]] if (chain, index) in unload_column else "X"
                               for index in range(lengths[chain]))
                out.write(f"unload {chain} {text}\n")
            out.write("end\n")
        for line in tap_lines:
            out.write(line + "\n")
    blocks = sum(1 for line in tap_lines if line.startswith("tap_test "))
    print(f"write-patterns: {len(patterns)} scan patterns, the chain test and {blocks} TAP blocks, {len(force)} inputs, "
          f"{len(measure)} outputs, written to {args.output}", flush=True)


if __name__ == "__main__":
    main()
