#!/usr/bin/env python3
# Fault classes and the coverage report

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_model import spare_kind  # noqa: E402


def fail(message):
    print(f"classify: FAIL {message}", flush=True)
    sys.exit(1)


def read_result(path):
    result = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            gate, value, detections, first = line.split()
            result[(gate, int(value))] = (int(detections), None if first == "-" else int(first))
    return result


def read_pin_faults(path):
    pins = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 12:
                fail(f"{path}: unparsed line '{line.strip()}'")
            pins.append(words)
    return pins


def read_pairs(path):
    pairs = {}
    with open(path) as handle:
        for line in handle:
            if ": " in line:
                key, text = line.rstrip("\n").split(": ", 1)
                pairs[key] = text
    return pairs


# Pin faults that quaigh's parts left undetected: proved only where every part holding the gate finished
def part_verdicts(parts_folder):
    with open(os.path.join(parts_folder, "parts.txt")) as handle:
        parts = [line.split()[0] for line in handle if line.strip()]
    holders = collections.Counter()
    finished = collections.Counter()
    detected = set()
    for part in parts:
        with open(os.path.join(parts_folder, part + ".pins")) as handle:
            keys = [(gate, int(value)) for gate, value in (line.split() for line in handle if line.strip())]
        for key in keys:
            holders[key] += 1
        result_path = os.path.join(parts_folder, part + ".pin_result")
        if not os.path.exists(result_path):
            continue
        for key, (detections, first) in read_result(result_path).items():
            finished[key] += 1
            if detections:
                detected.add(key)
    proved = {key for key, count in holders.items() if key not in detected and finished[key] == count}
    return holders, detected, proved


# Macros in the fan-in of each gate of the model
def macro_fanin(bench, inputs_path):
    macro_of = {}
    with open(inputs_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 5 and words[2] == "x" and words[3] == "macro":
                macro_of[words[1]] = words[4]
    names = sorted(set(macro_of.values()))
    bit = {name: 1 << index for index, name in enumerate(names)}
    mask = {signal: bit[name] for signal, name in macro_of.items()}
    pattern = re.compile(r"(\S+) = (?:\w+\((.*)\)|vdd|gnd)$")
    with open(bench) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith(("#", "INPUT(", "OUTPUT(")):
                continue
            match = pattern.match(line)
            value = 0
            for signal in (match.group(2) or "").split(","):
                value |= mask.get(signal.strip(), 0)
            mask[match.group(1)] = value
    return mask, names


RULES = """Rules
  Classes are given in this order: DC, DS, DT, UT, AT, UT, UU, UB, UR, AM, ND.
  DC: a chain rule of the model holds for the fault. Scan path: every pin of the buffers and inverters from
    scan_in through each flip-flop's Q, the next element's SCD or lockup D, to scan_out, both values. Clock: every
    pin of the cells that carry a chain flip-flop's clock from the port, clock gate CLK and GCLK pins and the
    flip-flop's CLK pin, both values. Scan enable: the value that takes a chain flip-flop's SCE low in shift, on
    its SCE pin and back through buffers, inverters and cells that the shift constants reduce to one input.
    Reset: the value that holds a chain flip-flop's RESET_B low, traced back the same way. Lockup latch: D and Q
    both values, RESET_B stuck at 0, GATE_N stuck at 1. Clock gate: SCE stuck at 0 where GATE is not held high in
    shift, because the gated clock then stops whenever GATE is low.
  DS: detected by a scan pattern in three-valued simulation, with macro outputs and unloaded state at X.
  DT: in a cell of the fan-in of the flip-flops off the chains or of the outputs they reach, and detected at tdo
    or tdo_en by the TAP test in three-valued sequential simulation, with the unreset state at X. A fault seen
    only as X, whose machine never clocks an unreset flip-flop, is simulated again for each power-up value of
    that flip-flop and of every clock gate latch that never opens, and counts only if every part is detected.
  UT before AT: a pin of those cells that tie cells alone hold at the stuck value.
  AT: not detected, in a cell of the fan-in of the flip-flops off the chains or of the outputs they reach.
  U classes need quaigh's verdict in every part that holds the fault. UT: the pin sits at the stuck value in
    capture. UU: no path to an observed output. UB: every path is blocked by a constant side input. UR: the rest,
    and only where quaigh's equivalence checker also finds the faulty cone equal to the good one.
  AM: not detected with macro outputs at X, but detected by a merged pattern when they are known, or seen only at
    macro inputs.
  ND: not detected and not proved undetectable.
  Spare cells (spare_c<NN>_ with a gate kind, sdff or tie): the same rules. A spare gate pin at the value of its
    spare tie cell is UT, and the other faults of a spare gate whose output has no load are UU.
  Collapsing: a buffer or inverter input fault equals its output fault, an and/or gate's input stuck at the
    controlling value equals its output fault, and the driver and load pin faults of a net with one load are equal.

"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="folder of the capture model")
    parser.add_argument("--parts", required=True, help="folder of the parts with their pin results")
    parser.add_argument("--candidates", help="write the faults that need an equivalence check, then stop")
    parser.add_argument("--checked", help="verdicts of the equivalence check")
    parser.add_argument("--graded", help="final patterns, three-valued")
    parser.add_argument("--shadow", help="missed faults graded on all merged patterns with the macro outputs known")
    parser.add_argument("--patterns", type=int)
    parser.add_argument("--shift-cycles", type=int)
    parser.add_argument("--period-ns", type=float, default=50.0)
    parser.add_argument("--yield-assumed", type=float, default=0.9)
    parser.add_argument("--target", type=float, default=98.0)
    parser.add_argument("--commands")
    parser.add_argument("--times")
    parser.add_argument("--faults")
    parser.add_argument("--report")
    parser.add_argument("--tap-graded", help="grade of the TAP pin faults by the TAP test")
    parser.add_argument("--tap-records", help="TAP blocks, for the test time")
    parser.add_argument("--set", nargs=3, action="append", default=[], metavar=("NAME", "PATTERNS", "GRADED"),
                        help="a pattern set to compare, with its count and its grade without fault dropping")
    args = parser.parse_args()

    pins = read_pin_faults(os.path.join(args.model, "pin_faults.txt"))
    holders, detected_in_part, proved = part_verdicts(args.parts)

    # Tied, unused and blocked faults have a structural proof as well; the rest need the equivalence check
    if args.candidates:
        count = 0
        with open(args.candidates, "w") as out:
            for instance, master, pin, direction, gate, capture_value, observe, tap, rule0, rule1, tie, unit in pins:
                for value in (0, 1):
                    rule = rule1 if value else rule0
                    if (gate, value) in proved and rule == "-" and observe == "open" and capture_value != str(value):
                        out.write(f"{gate} {value}\n")
                        count += 1
        print(f"classify: {count} faults that quaigh's parts found undetectable need an equivalence check", flush=True)
        return

    for option in ("checked", "graded", "shadow", "patterns", "shift_cycles", "commands", "times", "faults", "report"):
        if getattr(args, option) is None:
            fail(f"--{option.replace('_', '-')} is needed")
    graded = read_result(args.graded)
    shadow = read_result(args.shadow)
    commands = read_pairs(args.commands)
    checked = {}
    with open(args.checked) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                gate, value, verdict, size = line.split()
                checked[(gate, int(value))] = verdict
    with open(os.path.join(args.model, "collapsed.txt")) as handle:
        collapsed = int(handle.read().split()[1])
    tap_graded = {}
    tap_blocks = tap_cycles = 0
    if bool(args.tap_graded) != bool(args.tap_records):
        fail("--tap-graded and --tap-records go together")
    if args.tap_graded:
        with open(args.tap_graded) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                words = line.split()
                if len(words) != 6:
                    fail(f"{args.tap_graded}: unparsed line '{line.strip()}'")
                tap_graded[(words[0], words[1], int(words[2]))] = (int(words[3]), words[4], words[5])
        with open(args.tap_records) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] == "tap_test":
                    tap_blocks += 1
                elif words and words[0] == "cycles":
                    tap_cycles += int(words[1])
        if not tap_blocks or not tap_graded:
            fail(f"no TAP blocks in {args.tap_records} or no grade in {args.tap_graded}")
    mask, macro_names = macro_fanin(os.path.join(args.model, "model.bench"), os.path.join(args.model, "model_inputs.txt"))

    classes = collections.Counter()
    causes = collections.defaultdict(collections.Counter)
    multiple = collections.Counter()
    gaps = collections.Counter()
    wrong_proofs = 0
    spare_cells = collections.defaultdict(set)
    spare_used = set()
    spare_classes = collections.Counter()
    lines = []
    identifier = 0
    for instance, master, pin, direction, gate, capture_value, observe, tap, rule0, rule1, tie, unit in pins:
        for value in (0, 1):
            key = (gate, value)
            if key not in graded:
                fail(f"no graded result for {gate} stuck at {value}")
            if key not in holders:
                fail(f"{gate} is in no part")
            detections, first = graded[key]
            rule = rule1 if value else rule0
            short = master.removeprefix("sg13g2_")
            verdict = checked.get(key)
            if key in proved and verdict == "testable":
                wrong_proofs += 1
            first_text = "-"
            if rule != "-":
                kind, cause = "DC", rule
                first_text = "0"
            elif detections:
                kind, cause = "DS", None
                first_text = str(first + 1)
            elif tap == "1" and tap_graded.get((instance, pin, value), (0, "-", "-"))[0]:
                detections, block, proof = tap_graded[(instance, pin, value)]
                kind = "DT"
                cause = "on every power-up value of a stopped flip-flop" if proof.startswith("split:") else \
                    "in three-valued simulation"
                first_text = "t" + block
            elif tap == "1" and tie == str(value):
                kind, cause = "UT", f"{short} {pin} at {value}, from a tie cell"
            elif tap == "1":
                if args.tap_graded and (instance, pin, value) not in tap_graded:
                    fail(f"the TAP test did not grade {instance}/{pin} stuck at {value}")
                kind, cause = "AT", f"{unit} {short} {pin}"
            elif key in proved and capture_value == str(value):
                kind = "UT"
                cause = f"{short} {pin} at {value}, " + ("from a tie cell" if tie == str(value) else "from a port held in test")
            elif observe == "macro":
                kind, cause = "AM", f"pin before {unit}, seen only at macro inputs"
            elif key in proved and observe == "unused":
                kind, cause = "UU", f"{unit} {short} {pin}"
            elif key in proved and observe == "blocked":
                kind, cause = "UB", f"{unit} {short} {pin}"
            elif key in proved and verdict == "equivalent":
                kind, cause = "UR", f"{unit} {short} {pin}"
            elif shadow.get(key, (0, None))[0]:
                fan_in = [name for index, name in enumerate(macro_names) if mask.get(gate, 0) >> index & 1]
                kind = "AM"
                cause = ("pin after " + " ".join(fan_in[:3]) + (" and others" if len(fan_in) > 3 else "")) if fan_in \
                    else f"{unit}, effect blocked by a macro output"
            elif key in detected_in_part or verdict == "testable":
                kind, cause = "ND", f"{unit} {short} {pin}, masked by unloaded state at X"
            else:
                kind, cause = "ND", f"{unit} {short} {pin}, " + ("equivalence check undecided" if verdict else "part not finished")
            spare = spare_kind(instance)
            if spare:
                spare_cells[spare].add(instance)
                spare_classes[kind] += 1
                if observe != "unused":
                    spare_used.add(instance)
                if kind == "UT" and tie == str(value):
                    cause = f"spare {short} {pin} at {value}, from a spare tie cell"
                elif kind == "UU":
                    cause = f"spare {short} {pin}, " + ("output without a load" if spare == "gate" else "no observed load")
            if kind not in ("DS", "DC", "DT"):
                if spare:
                    gap = "spare cells, tied or without a load"
                elif kind == "AT":
                    gap = ("TAP logic that the TAP test does not detect" if args.tap_graded
                           else "TAP logic, held in Test-Logic-Reset or left unreset")
                elif kind == "AM":
                    gap = "macro outputs that scan cannot control or observe through"
                elif kind == "ND":
                    gap = "X from unloaded state reaching the observed outputs"
                elif master == "sg13g2_slgcp_1":
                    gap = "clock gate pins that capture cannot exercise"
                elif kind == "UT" and tie != str(value):
                    gap = "resets and test_mode held by the tester"
                elif kind == "UT":
                    gap = "tie cells and the pins they hold"
                elif kind == "UU":
                    gap = "logic with no path to a scan cell, an output or a macro input"
                elif kind == "UB":
                    gap = "paths blocked by constants"
                else:
                    gap = "redundant logic"
                gaps[gap] += 1
            classes[kind] += 1
            if cause:
                causes[kind][cause] += 1
            for level in (1, 3, 5):
                if kind == "DT":
                    multiple[("tap", level)] += detections >= level
                else:
                    multiple[level] += detections >= level
            lines.append(f"{identifier} {instance} {pin} {value} {kind} {detections} {first_text}\n")
            identifier += 1

    with open(args.faults, "w") as out:
        out.write("# Stuck-at pin faults written by scripts/atpg/classify.py\n")
        out.write("# id instance pin value class detections first_pattern\n")
        out.writelines(lines)

    # Figures
    total = identifier
    detected = classes["DS"] + classes["DC"] + classes["DT"]
    undetectable = sum(classes[k] for k in ("UT", "UU", "UB", "UR"))
    fault_coverage = 100.0 * detected / total
    test_coverage = 100.0 * detected / (total - undetectable)

    def test_cycles(patterns):
        cycles = (patterns + 2) * args.shift_cycles + patterns + 1
        if tap_blocks:
            cycles += (tap_blocks - 1) * args.shift_cycles + tap_cycles
        return cycles

    cycles = test_cycles(args.patterns)
    seconds = cycles * args.period_ns * 1e-9

    # Pattern sets before and after compaction
    sets = []
    for name, count, path in args.set:
        if not count.isdigit():
            fail(f"pattern set {name}: count '{count}' is not a number")
        result = read_result(path)
        if result.keys() != graded.keys():
            fail(f"pattern set {name}: {path} does not grade the faults of {args.graded}")
        profile = [sum(1 for detections, first in result.values() if detections >= level) for level in (1, 3, 5)]
        sets.append((name, int(count), test_cycles(int(count)), profile))
    defect_level = 1 - args.yield_assumed ** (1 - fault_coverage / 100)
    with open(args.times) as handle:
        times = [line.strip() for line in handle if line.strip()]

    def command(step):
        return commands.get(step, "(not recorded)")

    names = {"DS": "detected by a scan pattern", "DC": "detected by the chain test", "DT": "detected by the TAP test", "UT": "undetectable, tied",
             "UU": "undetectable, unused", "UB": "undetectable, blocked by constants",
             "UR": "undetectable, redundant", "AM": "untestable, macro shadow",
             "AT": "untestable, TAP held in Test-Logic-Reset", "ND": "not detected"}
    if tap_blocks:
        names["AT"] = "untestable, TAP logic that the TAP test does not detect"
    with open(args.report, "w") as out:
        out.write("Stuck-at ATPG report written by scripts/atpg/classify.py\n\n")
        out.write(f"Netlist: {command('netlist')}\n\n")
        out.write(f"Pin faults, stuck-at 0 and 1 on every pin of every standard cell: {total}\n")
        out.write(f"Collapsed faults, equivalent faults of buffers, inverters, and/or gates and single-load nets merged: {collapsed}\n")
        out.write(f"  both from: {command('model')}\n\n")
        out.write("Classes, with the most frequent causes\n")
        for kind in ("DS", "DC", "DT", "UT", "UU", "UB", "UR", "AM", "AT", "ND"):
            out.write(f"  {kind} {classes[kind]:8d}  {names[kind]}\n")
            for cause, count in causes[kind].most_common(8):
                out.write(f"        {count:8d}  {cause}\n")
        out.write(f"  DS and AM from: {command('grade')}\n")
        out.write(f"  DC from the chain rules of: {command('model')}\n")
        out.write(f"  U classes need a part verdict from: {command('quaigh')}\n")
        out.write(f"  and UR also needs: {command('check')}\n")
        out.write(f"  quaigh's atpg found {wrong_proofs} faults undetectable that its equivalence checker then detected\n")
        if tap_blocks:
            out.write(f"  DT from: {command('tap-test')}\n")
        out.write("\n")
        out.write(f"Fault coverage, (DS + DC + DT) / all: {fault_coverage:.2f}%\n")
        out.write(f"Test coverage, (DS + DC + DT) / (all - UT - UU - UB - UR): {test_coverage:.2f}%, target {args.target:.0f}%\n")
        if spare_cells:
            gates = spare_cells["gate"]
            def plural(count, word):
                return f"{count} {word}" + ("" if count == 1 else "s")

            out.write(f"Spare cells: {sum(len(names) for names in spare_cells.values())} ({plural(len(gates), 'gate')}, "
                      f"{len(gates & spare_used)} of them in use, {plural(len(spare_cells['tie']), 'tie cell')}, "
                      f"{plural(len(spare_cells['flop']), 'flip-flop')}), {sum(spare_classes.values())} pin faults: "
                      + ", ".join(f"{kind} {spare_classes[kind]}" for kind in names if spare_classes[kind]) + "\n")
        else:
            out.write("Spare cells: none\n")
        out.write(f"Scan patterns: {args.patterns}, and the chain test\n")
        if tap_blocks:
            out.write(f"TAP test: {tap_blocks} blocks of {tap_cycles} TAP cycles in all, each after a chain load\n")
        out.write(f"Test time at {1000 / args.period_ns:.0f} MHz: {cycles} cycles, {seconds * 1000:.2f} ms, "
                  f"(P + 1) x {args.shift_cycles} shift cycles + P capture cycles with P = {args.patterns + 1} patterns, "
                  f"chain test included")
        if tap_blocks:
            out.write(f", + (B - 1) x {args.shift_cycles} load cycles + {tap_cycles} TAP cycles with B = {tap_blocks} "
                      f"TAP blocks, the first load overlapping the last unload")
        out.write("\n")
        out.write(f"Faults detected by at least 1, 3 and 5 scan patterns: {multiple[1]}, {multiple[3]}, {multiple[5]}\n")
        out.write(f"  from: {command('grade')}\n")
        if tap_blocks:
            out.write(f"Faults detected by the TAP test in at least 1, 3 and 5 of its {tap_blocks} blocks: "
                      f"{multiple[('tap', 1)]}, {multiple[('tap', 3)]}, {multiple[('tap', 5)]}\n")
        out.write(f"Defect level, Williams-Brown with the fault coverage and an assumed yield of {args.yield_assumed}: "
                  f"{defect_level * 1e6:.0f} ppm\n\n")
        if sets:
            out.write(f"Pattern sets, each graded three-valued without fault dropping; test time at "
                      f"{1000 / args.period_ns:.0f} MHz with the chain test" + (" and the TAP test" if tap_blocks else "")
                      + "\n")
            out.write(f"  {'set':<14} {'patterns':>8} {'cycles':>10} {'ms':>8}  faults detected by at least 1, 3 and 5\n")
            for name, count, set_cycles, profile in sets:
                out.write(f"  {name:<14} {count:8d} {set_cycles:10d} {set_cycles * args.period_ns * 1e-6:8.2f}  "
                          f"{profile[0]}, {profile[1]}, {profile[2]}\n")
            out.write("\n")
        if test_coverage < args.target:
            out.write(f"Test coverage is under the {args.target:.0f}% target.\n")
        out.write("Faults not detected, by cause\n")
        for gap, count in gaps.most_common():
            out.write(f"  {count:8d}  {gap}\n")
        if test_coverage < args.target:
            out.write("Faults that count against the test coverage, by class and cause\n")
            for kind in ("AT", "AM", "ND"):
                for cause, count in causes[kind].most_common(15):
                    out.write(f"  {kind} {count:8d}  {cause}\n")
        out.write("\n")
        out.write(RULES)
        out.write("Model\n")
        with open(os.path.join(args.model, "model_report.txt")) as handle:
            for line in handle:
                if line.startswith("cells by master"):
                    break
                out.write("  " + line)
        out.write("\nStep times\n")
        for line in times:
            out.write(f"  {line}\n")
    print(f"classify: {total} pin faults, fault coverage {fault_coverage:.2f}%, test coverage {test_coverage:.2f}%", flush=True)
    print("classify: " + ", ".join(f"{kind} {classes[kind]}" for kind in names), flush=True)
    print(f"classify: wrote {args.faults} and {args.report}", flush=True)


if __name__ == "__main__":
    main()
