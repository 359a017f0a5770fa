#!/usr/bin/env python3
# Stuck-at fault injection against the ATPG's fault grading

import argparse
import concurrent.futures
import glob
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty
import patterns
import simulate
from simulate import Failed, log

TAG = "fault-injection"
SCAN_DETECTED = ["DS", "DC"]
DETECTED = SCAN_DETECTED + ["DT"]
UNDETECTABLE = ["UT", "UU", "UB", "UR", "AM", "AT"]
ATPG_UNTESTABLE = ["AM", "AT"]
CLASSES = DETECTED + UNDETECTABLE + ["ND"]
MINIMUM_PER_CLASS = 5


class Fault:
    def __init__(self, fields):
        self.id = int(fields[0])
        self.instance = fields[1]
        self.pin = fields[2]
        self.value = int(fields[3])
        self.kind = fields[4]
        self.detections = int(fields[5])
        self.first = int(fields[6]) if fields[6].isdigit() else None
        self.first_tap = int(fields[6][1:]) if fields[6].startswith("t") else None
        self.target = None
        self.note = ""
        self.fills = {}
        self.icarus = None
        self.stimulus = None
        self.icarus_stimulus = None

    def name(self):
        return f"{self.id} {self.instance}/{self.pin} stuck-at-{self.value} {self.kind}"

    def detected_in(self, names):
        return [name for name in names if name in self.fills and self.fills[name].verdict == "fail"]


def read_faults(path):
    faults = []
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split()
            if (len(fields) != 7 or not fields[0].isdigit() or fields[3] not in ("0", "1") or fields[4] not in CLASSES
                    or not fields[5].isdigit() or not re.fullmatch(r"-|\d+|t[1-9]\d*", fields[6])):
                raise Failed(f"{path}:{number}: unparsed fault line '{line.strip()[:100]}'")
            fault = Fault(fields)
            if fault.id in seen:
                raise Failed(f"{path}:{number}: fault id {fault.id} given twice")
            seen.add(fault.id)
            if fault.kind == "DS" and fault.first is None:
                raise Failed(f"{path}:{number}: DS fault {fault.id} names no first detecting pattern")
            if fault.kind == "DT" and fault.first_tap is None:
                raise Failed(f"{path}:{number}: DT fault {fault.id} names no first detecting TAP block")
            if fault.kind != "DT" and fault.first_tap is not None:
                raise Failed(f"{path}:{number}: {fault.kind} fault {fault.id} names a TAP block")
            faults.append(fault)
    if not faults:
        raise Failed(f"{path}: no faults")
    return faults


# Draw a sample of a group of classes: proportional, with a few of every class that has any
def sample(faults, classes, size, generator):
    members = {kind: [f for f in faults if f.kind == kind] for kind in classes}
    total = sum(len(group) for group in members.values())
    chosen = []
    for kind in classes:
        group = members[kind]
        quota = min(len(group), max(MINIMUM_PER_CLASS, round(size * len(group) / max(total, 1))))
        chosen += generator.sample(group, quota)
    rest = [f for kind in classes for f in members[kind] if f not in chosen]
    if len(chosen) < size and rest:
        chosen += generator.sample(rest, min(len(rest), size - len(chosen)))
    return sorted(chosen, key=lambda f: f.id)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# Read the cell type and pin connections of the wanted instances
def read_instances(netlist, wanted):
    found = {}
    start = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
    current = None
    with open(netlist) as handle:
        for line in handle:
            if current is None:
                match = start.match(line)
                if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                    continue
                name = match.group(2)
                name = name[1:] if name.startswith("\\") else name
                if name not in wanted:
                    if not line.rstrip().endswith(";"):
                        current = ("skip", None, [])
                    continue
                current = (name, match.group(1), [match.group(3)])
            else:
                current[2].append(line)
            if line.rstrip().endswith(";"):
                if current[0] != "skip":
                    found[current[0]] = (current[1], connections(" ".join(current[2])))
                current = None
    return found


def connections(text):
    pins = {}
    for match in re.finditer(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(((?:\\\S+\s|[^()])*)\)", text):
        pins[match.group(1)] = match.group(2).strip()
    return pins


def split_concatenation(expression):
    inner = expression.strip()[1:-1]
    return [part.strip() for part in re.findall(r"\\\S+\s|[^,\s]+", inner)]


def pin_directions(liberty_path, macros):
    directions = {}
    for name, cell in liberty.cells(liberty.read(liberty_path)).items():
        directions[name] = {pin.name(): (pin.get("direction"), None) for pin in cell.children("pin")}
    for path in glob.glob(os.path.join(macros, "*_typ_*.lib")):
        root = liberty.read(path)
        widths = liberty.bus_types(root)
        for name, cell in liberty.cells(root).items():
            table = {pin.name(): (pin.get("direction"), None) for pin in cell.children("pin")}
            for bus in cell.children("bus"):
                table[bus.name()] = (bus.get("direction"), widths.get(bus.get("bus_type")))
            directions[name] = table
    return directions


# Decide what each fault forces: the pin's own wire for an input, the driven net for an output
def resolve(faults, netlist, directions):
    instances = read_instances(netlist, {f.instance for f in faults})
    for fault in faults:
        if fault.instance not in instances:
            fault.note = "instance not in the netlist"
            continue
        cell, pins = instances[fault.instance]
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?", fault.pin)
        table = directions.get(cell, {})
        if not match or match.group(1) not in table:
            fault.note = f"{cell} has no pin {fault.pin}"
            continue
        base, bit = match.group(1), match.group(2)
        direction, width = table[base]
        if direction == "input":
            fault.target = f"dut.{verilog_name(fault.instance)}.pin_{fault.pin}"
            continue
        if direction != "output":
            fault.note = f"{cell} pin {fault.pin} has direction {direction}"
            continue
        expression = pins.get(base, "")
        if bit is not None and expression.startswith("{"):
            parts = split_concatenation(expression)
            high = max(width) if width else len(parts) - 1
            expression = parts[high - int(bit)] if 0 <= high - int(bit) < len(parts) else ""
        if not expression:
            fault.note = f"output {fault.pin} of {cell} drives no net"
            continue
        fault.target = f"dut.{expression} " if expression.startswith("\\") else f"dut.{expression}"


def reference(expression):
    return f"{expression} " if expression.startswith("\\") else expression


# Write a netlist copy in which each fault is a multiplexer on its pin, switched in by +fault
# Verilator gets this copy instead of force statements: with the forces compiled in, its fault-free run of the
# small case captured a wrong value into set_index[0] in pattern 9, where Icarus and a build without forces did not.
def write_fault_netlist(path, netlist, top, faults, directions):
    placed = [f for f in faults if f.target]
    instances = read_instances(netlist, {f.instance for f in placed})
    rewritten = {}
    declarations = ["  integer fault_select;"]
    for fault in placed:
        cell, pins = instances[fault.instance]
        current = rewritten.setdefault(fault.instance, dict(pins))
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?", fault.pin)
        base, bit = match.group(1), match.group(2)
        direction, width = directions[cell][base]
        expression = current.get(base, "")
        parts = None
        if bit is not None and expression.startswith("{"):
            parts = split_concatenation(expression)
            position = (max(width) if width else len(parts) - 1) - int(bit)
            expression = parts[position]
        wire = f"fault_{'pin' if direction == 'input' else 'out'}_{fault.id}"
        declarations.append(f"  wire {wire};")
        if direction == "input":
            original = reference(expression) if expression else "1'bz"
            declarations.append(f"  assign {wire} = (fault_select == {fault.id}) ? 1'b{fault.value} : {original};")
        else:
            declarations.append(f"  assign {reference(expression)} = (fault_select == {fault.id}) ? 1'b{fault.value} : {wire};")
        if parts is not None:
            parts[position] = wire
            current[base] = "{" + ", ".join(reference(part) for part in parts) + "}"
        else:
            current[base] = wire
    original_pins = {name: instances[name][1] for name in rewritten}
    known = ", ".join(["-1"] + [str(f.id) for f in placed])
    declarations += ["  initial begin",
                     "    if (!$value$plusargs(\"fault=%d\", fault_select))",
                     "      fault_select = -1;",
                     "    case (fault_select)",
                     f"      {known}: ;",
                     "      default: $display(\"scan-patterns: FAIL fault %0d is not in this netlist copy\", fault_select);",
                     "    endcase",
                     "  end"]

    # Copy the netlist, putting the declarations before the first instance and rewiring the faulty instances
    start = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    inside = declared = False
    block = None
    with open(netlist) as source, open(path, "w") as handle:
        for line in source:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(top)}\b", line) is not None
                handle.write(line)
                continue
            if block is None:
                match = start.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    if not declared:
                        handle.write("\n".join(declarations) + "\n")
                        declared = True
                    name = match.group(2)
                    name = name[1:] if name.startswith("\\") else name
                    if name in rewritten:
                        block = (name, [])
            if block is None:
                handle.write(line)
                continue
            block[1].append(line)
            if line.rstrip().endswith(";"):
                text = "".join(block[1])
                for pin, expression in rewritten[block[0]].items():
                    if expression == original_pins[block[0]].get(pin):
                        continue
                    pattern = re.compile(r"(\." + pin + r"\s*\()((?:\\\S+\s|[^()])*)(\))")
                    text = pattern.sub(lambda m: m.group(1) + reference(expression) + m.group(3), text, count=1)
                handle.write(text)
                block = None
    if not declared:
        raise Failed(f"{netlist}: no instance in module {top}")


def write_fault_cases(path, faults):
    lines = ["// Fault cases, written by scripts/patsim/fault_injection.py", "case (fault)"]
    for fault in faults:
        if fault.target:
            lines.append(f"  {fault.id}: force {fault.target} = 1'b{fault.value};")
    lines.append("  default: stop(\"no such fault in this bench\");")
    lines.append("endcase")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Check that forcing one pin's wire leaves the net's other loads alone, in both simulators
def isolation_check(arguments, folder):
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "isolation.v")
    with open(netlist, "w") as handle:
        handle.write("""module isolation (a, y, z);
 input a;
 output y;
 output z;
 wire n;
 sg13g2_buf_1 first (.A(a), .X(n));
 sg13g2_buf_1 second (.A(n), .X(y));
 sg13g2_inv_1 third (.A(n), .Y(z));
endmodule
""")
    bench = os.path.join(folder, "isolation_tb.v")
    with open(bench, "w") as handle:
        handle.write("""`timescale 1ps / 1ps
module isolation_tb;
  reg a = 1'b0;
  wire y, z;
  integer errors = 0;
  isolation dut (.a(a), .y(y), .z(z));
  initial begin
    #1 if (y !== 1'b0 || z !== 1'b1) errors = errors + 1;
    force dut.second.pin_A = 1'b1;
    #1 if (y !== 1'b1 || z !== 1'b1) errors = errors + 1;
    release dut.second.pin_A;
    force dut.n = 1'b1;
    #1 if (y !== 1'b1 || z !== 1'b0) errors = errors + 1;
    release dut.n;
    #1 if (y !== 1'b0 || z !== 1'b1) errors = errors + 1;
    $display("isolation: %0s, %0d wrong values", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end
endmodule
""")
    cells = os.path.join(folder, "isolation_cells.v")
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_models.py"),
               "--liberty", arguments.liberty, "--macros", arguments.macros, "--netlist", netlist, "--out", cells]
    if subprocess.run(command, stdout=subprocess.DEVNULL).returncode != 0:
        raise Failed("could not write the cell models of the isolation check")
    outputs = []
    compiled = subprocess.run(["iverilog", "-g2005", "-s", "isolation_tb", "-o", os.path.join(folder, "isolation.vvp"),
                               bench, cells, netlist], capture_output=True, text=True)
    if compiled.returncode == 0:
        outputs.append(("icarus", subprocess.run(["vvp", "-n", os.path.join(folder, "isolation.vvp")],
                                                 capture_output=True, text=True).stdout))
    compiled = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                               "--top-module", "isolation_tb", "--Mdir", os.path.join(folder, "isolation_verilator"),
                               "-o", "sim", bench, cells, netlist], capture_output=True, text=True)
    if compiled.returncode == 0:
        outputs.append(("verilator", subprocess.run([os.path.join(folder, "isolation_verilator", "sim")],
                                                    capture_output=True, text=True).stdout))
    verdicts = {name: ("isolation: PASS" in text) for name, text in outputs}
    if len(verdicts) != 2 or not all(verdicts.values()):
        raise Failed(f"forcing one pin also changed another load, or the check could not run: {verdicts}")
    log(TAG, "a forced input pin leaves the net's other loads alone, and a forced net reaches all loads (Icarus and Verilator)")


# Two-state stand-ins for the values that four states leave unknown: the macro outputs and the power-up state
def fill_list(random_fills, seed):
    fills = [("0", "macro outputs 0, power-up state 0", ["+verilator+rand+reset+0"]),
             ("1", "macro outputs 1, power-up state 1", ["+macro_fill_one", "+verilator+rand+reset+1"])]
    for number in range(1, random_fills + 1):
        fills.append((f"r{number}", f"macro outputs random and drawn again at each macro clock edge, random power-up "
                                    f"state, seed {seed + number}",
                      ["+macro_fill_random", "+verilator+rand+reset+2", f"+verilator+seed+{seed + number}"]))
    return fills


def fill_words(names):
    if len(names) == 1:
        return f"fill {names[0]}"
    return f"fills {', '.join(names[:-1])} and {names[-1]}"


def main():
    parser = argparse.ArgumentParser(description="Inject sampled faults of the ATPG's fault list and check its classes")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain-report", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macros", required=True, help="folder of the memory Liberty files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--detected", type=int, default=100, help="sample size of DS and DC faults")
    parser.add_argument("--tap-detected", type=int, default=50, help="sample size of DT faults")
    parser.add_argument("--undetectable", type=int, default=100, help="sample size of UT, UU, UB, UR, AM and AT faults")
    parser.add_argument("--ids", help="comma-separated fault ids to inject instead of a sample")
    parser.add_argument("--random-fills", type=int, default=1, help="random fills after the fills of 0 and 1")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--icarus", choices=("yes", "no"), default="yes", help="repeat the detected faults in Icarus")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each simulation")
    parser.add_argument("--skip-hash", action="store_true")
    arguments = parser.parse_args()
    began = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.random_fills < 0:
        parser.error("--random-fills must not be negative")
    fills = fill_list(arguments.random_fills, arguments.seed)
    names = [name for name, _, _ in fills]

    try:
        # Read the inputs and draw the sample
        design = simulate.Design(arguments.patterns, arguments.netlist, arguments.chain_report, None, arguments.skip_hash)
        faults = read_faults(arguments.faults)
        counts = {kind: sum(1 for f in faults if f.kind == kind) for kind in CLASSES}
        log(TAG, f"{len(faults)} faults in {arguments.faults}: " + ", ".join(f"{k} {v}" for k, v in counts.items() if v))
        if arguments.ids:
            wanted = [int(text) for text in arguments.ids.split(",") if text.strip()]
            by_id = {f.id: f for f in faults}
            missing = [number for number in wanted if number not in by_id]
            if missing:
                raise Failed(f"fault ids not in {arguments.faults}: {', '.join(str(n) for n in missing)}")
            chosen = sorted({by_id[number] for number in wanted}, key=lambda f: f.id)
            drawn = f"the {len(chosen)} faults named by --ids"
        else:
            generator = random.Random(arguments.seed)
            # Draw the DT faults last, so that the scan samples stay those of a fault list without them
            chosen = sample(faults, SCAN_DETECTED, arguments.detected, generator)
            chosen += sample(faults, UNDETECTABLE, arguments.undetectable, generator)
            tap_faults = [f for f in faults if f.kind == "DT"]
            chosen += sorted(generator.sample(tap_faults, min(len(tap_faults), arguments.tap_detected)), key=lambda f: f.id)
            if tap_faults and len(tap_faults) < arguments.tap_detected:
                log(TAG, f"the list holds only {len(tap_faults)} DT faults, all of them are drawn")
            drawn = f"sample with seed {arguments.seed}"
        log(TAG, f"{drawn}: {len(chosen)} faults, "
                 + ", ".join(f"{k} {sum(1 for f in chosen if f.kind == k)}" for k in CLASSES if any(f.kind == k for f in chosen)))
        log(TAG, f"{len(fills)} fills: " + "; ".join(f"{name}: {label}" for name, label, _ in fills))

        # Find each fault's site
        directions = pin_directions(arguments.liberty, arguments.macros)
        resolve(chosen, design.netlist, directions)
        unplaced = [f for f in chosen if not f.target]
        for fault in unplaced:
            log(TAG, f"cannot inject {fault.name()}: {fault.note}")
        isolation_check(arguments, os.path.join(arguments.out, "isolation"))

        # Write the stimuli: the chain test with each first detecting pattern, the TAP blocks with their loads, and
        # every pattern followed by every TAP block
        wanted = {0} | {f.first for f in chosen if f.first is not None}
        loaded = design.load(wanted)
        everything = design.load()
        blocks = design.load_tap()
        stimuli = {}
        contents = {}
        for fault in chosen:
            if fault.kind == "DT":
                if fault.first_tap > len(blocks):
                    raise Failed(f"fault {fault.id} names TAP block t{fault.first_tap}, which the pattern file does not hold")
                key, selection = "tap", blocks
                content = f"the chain loads and TAP cycles of all {len(blocks)} TAP blocks, no scan pattern"
            elif fault.kind in DETECTED:
                numbers = sorted({0, fault.first or 0})
                key = "chain_test" if numbers == [0] else f"chain_test_{numbers[-1]}"
                selection = [loaded[n] for n in numbers if n in loaded]
                if len(selection) != len(numbers):
                    raise Failed(f"fault {fault.id} names pattern {fault.first}, which the pattern file does not hold")
                content = "the chain test" + (f" and pattern {numbers[-1]}" if len(numbers) > 1 else "")
            else:
                key, selection = "all", [everything[n] for n in sorted(everything)] + blocks
                content = f"all {len(everything)} patterns and all {len(blocks)} TAP blocks"
            if key not in stimuli:
                path = os.path.join(arguments.out, f"{key}.stim")
                simulate.write_stimulus(path, design, selection)
                stimuli[key] = path
                contents[key] = content
            fault.stimulus = key
        log(TAG, f"{len(stimuli)} stimuli written")

        # Build the benches with the fault cases
        cells = os.path.join(arguments.out, "cells.v")
        command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_models.py"),
                   "--liberty", arguments.liberty, "--macros", arguments.macros, "--netlist", design.netlist, "--out", cells]
        if subprocess.run(command).returncode != 0:
            raise Failed("could not write the cell models")
        folder = os.path.join(arguments.out, "verilator")
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, "netlist_faults.v")
        write_fault_netlist(copy, design.netlist, design.top, chosen, directions)
        benches = {"verilator": simulate.build("verilator", folder, design, cells, TAG, defines=["FAULT_SELECT"],
                                               jobs=arguments.jobs, report_every=1000000, netlist=copy)}
        folder = os.path.join(arguments.out, "icarus")
        os.makedirs(folder, exist_ok=True)
        write_fault_cases(os.path.join(folder, "scan_patterns_faults.vh"), chosen)
        benches["icarus"] = simulate.build("icarus", folder, design, cells, TAG, defines=["FAULTS"], report_every=1000000)
        settings = {name: extra for name, _, extra in fills}

        # Run the good machine on every stimulus in every fill
        def good(key, fill):
            log_path = os.path.join(arguments.out, f"good_{key}_fill_{fill}.log")
            return simulate.simulate(benches["verilator"], stimuli[key], log_path, arguments.timeout, None, settings[fill])

        problems = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {pool.submit(good, key, fill): (key, fill) for key in stimuli for fill in names}
            for future in concurrent.futures.as_completed(futures):
                key, fill = futures[future]
                result = future.result()
                if result.verdict == "pass":
                    continue
                first = design.describe(result.failures[0]) if result.failures else result.message
                problems.append(f"stimulus {key} in fill {fill}: {first}, see {result.log}")
        if problems:
            for line in problems:
                log(TAG, f"the fault-free netlist fails {line}")
            raise Failed(f"the fault-free netlist fails {len(problems)} stimulus runs in Verilator, so the patterns do not "
                         f"hold for every value of the macro outputs and power-up state")
        log(TAG, f"the fault-free netlist passes each of the {len(stimuli)} stimuli in Verilator in {fill_words(names)}")
        if arguments.icarus == "yes":
            key = next((k for k in sorted(stimuli) if k.startswith("chain_test_")), "chain_test")
            for key in [key] + (["tap"] if "tap" in stimuli else []):
                if key not in stimuli:
                    continue
                result = simulate.simulate(benches["icarus"], stimuli[key], os.path.join(arguments.out, f"good_icarus_{key}.log"),
                                           arguments.timeout)
                if result.verdict != "pass":
                    raise Failed(f"the fault-free netlist fails stimulus {key} in Icarus, see {result.log}")
                log(TAG, f"the fault-free netlist passes stimulus {key} in Icarus with the fault cases compiled in")

        # Inject each fault in Verilator in every fill, and the detected ones in Icarus as well
        def inject(fault, simulator, stimulus, fill=None):
            suffix = f"_fill_{fill}" if fill else ""
            log_path = os.path.join(arguments.out, "runs", f"{simulator}_{fault.id}{suffix}.log")
            return simulate.simulate(benches[simulator], stimuli[stimulus], log_path, arguments.timeout, None,
                                     [f"+fault={fault.id}", "+stop_on_fail"] + (settings[fill] if fill else []))

        os.makedirs(os.path.join(arguments.out, "runs"), exist_ok=True)
        placed = [f for f in chosen if f.target]
        tasks = [(f, "verilator", f.stimulus, fill) for f in placed for fill in names]
        if arguments.icarus == "yes":
            tasks += [(f, "icarus", f.stimulus, None) for f in placed if f.kind in DETECTED]
        log(TAG, f"{len(tasks)} runs on {arguments.jobs} jobs")
        done = 0
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {pool.submit(inject, *task): task for task in tasks}
            for future in concurrent.futures.as_completed(futures):
                fault, simulator, _, fill = futures[future]
                result = future.result()
                if fill:
                    fault.fills[fill] = result
                else:
                    fault.icarus = result
                done += 1
                state = {"fail": "detected", "pass": "not detected"}.get(result.verdict, f"error: {result.message}")
                where = f"verilator fill {fill}" if fill else simulator
                log(TAG, f"{done}/{len(tasks)} {where} {fault.name()}: {state} ({result.seconds:.0f} s)")

        # Repeat in Icarus each fault called undetectable that some fill detects
        recheck = [f for f in placed if f.kind not in DETECTED and f.detected_in(names)]
        for fault in recheck:
            first = fault.fills[fault.detected_in(names)[0]]
            pattern = first.first_mismatch
            if pattern < 0 and first.first_tap_mismatch > 0:
                key, content = "tap", f"the chain loads and TAP cycles of all {len(blocks)} TAP blocks, no scan pattern"
            else:
                key = "chain_test" if pattern <= 0 else f"chain_test_{pattern}"
                content = "the chain test" + (f" and pattern {pattern}" if pattern > 0 else "")
            if key not in stimuli:
                selection = blocks if key == "tap" else [everything[n] for n in sorted({0, pattern})]
                stimuli[key] = os.path.join(arguments.out, f"{key}.stim")
                simulate.write_stimulus(stimuli[key], design, selection)
            contents.setdefault(key, content)
            fault.icarus = inject(fault, "icarus", key)
            fault.icarus_stimulus = key
            log(TAG, f"icarus {fault.name()} on {content}: {fault.icarus.verdict}")
    except (Failed, patterns.PatternError) as problem:
        log(TAG, f"FAIL {problem}")
        sys.exit(1)

    # Judge every fault: a detection counts only where every fill fails a compare
    disagreements = []
    dependent = []
    notes = []
    errors = []
    rows = {}
    for fault in chosen:
        row = rows.setdefault(fault.kind, {"population": counts.get(fault.kind, 0), "sampled": 0, "injected": 0,
                                           "every": 0, "some": 0, "definite": 0, "disagree": 0})
        row["sampled"] += 1
        if not fault.target:
            errors.append(f"{fault.name()}: not injected, {fault.note}")
            continue
        runs = [fault.fills.get(name) for name in names] + ([fault.icarus] if fault.icarus else [])
        if any(r is None for r in runs):
            errors.append(f"{fault.name()}: a fill was not run")
            continue
        broken = [r for r in runs if r.verdict == "error"]
        if broken:
            errors.append(f"{fault.name()}: run failed: {broken[0].message}, see {broken[0].log}")
            continue
        row["injected"] += 1
        caught = fault.detected_in(names)
        missed = [name for name in names if name not in caught]
        every = not missed
        definite = fault.icarus is not None and fault.icarus.mismatches > 0
        row["every"] += every
        row["some"] += bool(caught) and not every
        row["definite"] += definite
        where = ""
        if caught:
            first = fault.fills[caught[0]].failures
            where = f"fill {caught[0]}: {design.describe(first[0])}" if first else f"fill {caught[0]}"
        split = f"fails a compare in {fill_words(caught)}, not in {fill_words(missed)}" if caught and missed else ""
        if fault.kind in DETECTED:
            if every:
                # An unknown on a compared bit fails the compare too, but the tester's value depends on the silicon
                if fault.icarus is not None and not definite:
                    notes.append(f"{fault.name()}: detected in every fill ({where}); in four states only as "
                                 f"{fault.icarus.unknowns} unknown compared bits")
                continue
            seen = ""
            if fault.icarus is not None and fault.icarus.unknowns:
                seen = f"; in four states {fault.icarus.unknowns} compared bits turn unknown"
            if fault.kind == "DT":
                claim = f"listed as detected first by TAP block t{fault.first_tap}, "
                stimulus = "the TAP blocks"
            else:
                claim = f"listed as detected first by pattern {fault.first}, "
                stimulus = "the chain test and that pattern"
            if caught:
                disagreements.append(f"{fault.name()}: {claim}but on {stimulus} it {split}, so the detection depends on "
                                     f"the macro outputs or the power-up state ({where}){seen}")
            else:
                disagreements.append(f"{fault.name()}: {claim}no compare fails on {stimulus} in any fill{seen}")
        else:
            if not caught:
                continue
            icarus_text = ""
            if fault.icarus is not None:
                icarus_text = (f"; Icarus: {fault.icarus.mismatches} mismatches, {fault.icarus.unknowns} unknown"
                               f"{' (first: ' + design.describe(fault.icarus.failures[0]) + ')' if fault.icarus.failures else ''}")
            if every:
                verdict = "the ATPG's class is wrong" if fault.kind in ATPG_UNTESTABLE else "the class is wrong"
                disagreements.append(f"{fault.name()}: listed as {fault.kind}, but fails a compare in every fill, so "
                                     f"{verdict} ({where}){icarus_text}")
            elif fault.kind in ATPG_UNTESTABLE:
                dependent.append(f"{fault.name()}: fill-dependent, {split} ({where}){icarus_text}")
                continue
            else:
                disagreements.append(f"{fault.name()}: listed as {fault.kind}, which no value of the macro outputs or "
                                     f"power-up state may detect, but it {split} ({where}){icarus_text}")
        row["disagree"] += 1

    # Report
    seconds = {name: sum(f.fills[name].seconds for f in chosen if name in f.fills) for name in names}
    verilator_runs = sum(len(f.fills) for f in chosen)
    icarus_runs = [f.icarus for f in chosen if f.icarus is not None]
    report = [f"Fault injection of {arguments.faults}", f"patterns {arguments.patterns}, netlist {arguments.netlist}",
              f"{drawn[0].upper() + drawn[1:]}. Zero-delay cell models. Each fault is a stuck-at on the pin's own "
              f"wire (input) or on the driven net (output), forced in Icarus and switched in by a multiplexer in a netlist "
              f"copy in Verilator.",
              "A DS or DC fault runs the chain test and its first detecting pattern, a DT fault the chain loads and TAP cycles "
              "of every TAP block, and an undetectable one every pattern and every TAP block. "
              "Verilator runs every fault in every fill, and a fault counts as detected only if it fails a compare in "
              "every fill. Icarus repeats the detected ones in four states, with the macro outputs and power-up state "
              "unknown.",
              "Fills: " + "; ".join(f"{name}, {label}" for name, label, _ in fills) + ".", ""]
    header_lines = len(report)
    report.append(f"{'stimulus':22} {'faults':>6}  contents")
    for key in stimuli:
        users = sum(1 for f in chosen if f.stimulus == key or f.icarus_stimulus == key)
        report.append(f"{key:22} {users:6d}  {contents.get(key, '')}")
    report.append("")
    report.append(f"{'class':6} {'in list':>8} {'sampled':>8} {'injected':>9} {'every fill':>11} {'some fills':>11} "
                  f"{'four-state mismatch':>20} {'disagree':>9}")
    for kind in CLASSES:
        if kind in rows:
            row = rows[kind]
            report.append(f"{kind:6} {row['population']:8d} {row['sampled']:8d} {row['injected']:9d} {row['every']:11d} "
                          f"{row['some']:11d} {row['definite'] if arguments.icarus == 'yes' else '-':>20} "
                          f"{row['disagree']:9d}")
    report.append("")
    report.append(f"Disagreements: {len(disagreements)}")
    report += [f"  {line}" for line in disagreements]
    if dependent:
        report.append(f"ATPG-untestable faults that fail a compare in some fills only (allowed): {len(dependent)}")
        report += [f"  {line}" for line in dependent]
    if notes:
        report.append(f"Detected faults whose four-state compare fails only on unknowns: {len(notes)}")
        report += [f"  {line}" for line in notes]
    if errors:
        report.append(f"Faults not judged: {len(errors)}")
        report += [f"  {line}" for line in errors]
    report.append(f"Verilator: {verilator_runs} fault runs, " + ", ".join(f"fill {name} {seconds[name]:.0f} s" for name in names)
                  + f"; Icarus: {len(icarus_runs)} fault runs, {sum(r.seconds for r in icarus_runs):.0f} s")
    report.append(f"Run time {time.time() - began:.0f} s on {arguments.jobs} jobs")
    printed = len(report)

    # List every fault with its stimulus and verdicts, in the file only
    report.append("")
    report.append("Each fault and its stimulus; A/B means that Verilator ran A and the Icarus repeat ran B. "
                  "A fill column reads D for a failing compare and - for none.")
    report.append(f"{'fault':64} {'stimulus':22} " + " ".join(f"{name:>3}" for name in names) + f" {'verdict':>12} {'icarus':>12}")
    verdicts = {"fail": "detected", "pass": "not detected"}
    for fault in chosen:
        marks = []
        for name in names:
            result = fault.fills.get(name)
            marks.append({"fail": "D", "pass": "-"}.get(result.verdict, "E") if result else "?")
        caught = fault.detected_in(names)
        verdict = "detected" if len(caught) == len(names) else "dependent" if caught else "not detected"
        icarus = verdicts.get(fault.icarus.verdict, "error") if fault.icarus else "not run"
        stimulus = fault.stimulus if not fault.icarus_stimulus else f"{fault.stimulus}/{fault.icarus_stimulus}"
        report.append(f"{fault.name():64} {stimulus:22} " + " ".join(f"{mark:>3}" for mark in marks)
                      + f" {verdict:>12} {icarus:>12}")
    path = os.path.join(arguments.out, "fault_injection.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in report[header_lines:printed]:
        log(TAG, line)
    if disagreements or errors:
        log(TAG, f"FAIL {len(disagreements)} disagreements, {len(errors)} faults not judged; report {path}")
        sys.exit(1)
    log(TAG, f"PASS {sum(r['injected'] for r in rows.values())} faults injected in {len(fills)} fills, no disagreement; "
             f"report {path}")


if __name__ == "__main__":
    main()
