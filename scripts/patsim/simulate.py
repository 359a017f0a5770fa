# Bench builds and runs

import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import patterns

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tb", "scan_patterns_tb.v")
TOP = "scan_patterns_tb"
VERDICT = re.compile(r"scan-patterns: (PASS|FAIL) (\d+) patterns, (\d+) bits compared \((\d+) unload, (\d+) output\), "
                     r"(\d+) TAP blocks, (\d+) TAP bits compared, (\d+) mismatches, (\d+) unknown, "
                     r"first mismatch in pattern (-?\d+) TAP block (-?\d+), first unknown in pattern (-?\d+) TAP block (-?\d+)")
FAILURE = re.compile(r"scan-patterns: (MISMATCH|UNKNOWN) (?:pattern (\d+) (?:chain (\d+) index (-?\d+)|output (\d+))"
                     r"|TAP block (\d+) cycle (\d+) (tdo|tdo_en)) expected (\S+) got (\S+)")


class Failed(Exception):
    pass


class Design:
    def __init__(self, pattern_path, netlist, report, top, skip_hash=False):
        self.pattern_path = pattern_path
        self.netlist = os.path.abspath(netlist)
        reader = patterns.read(pattern_path)
        self.header = next(reader)
        self.top = top or self.header.design
        self.notes, self.unknown, self.unobserved, self.chains = patterns.check_design(
            self.header, netlist, self.top, report, skip_hash)
        self.count = 0
        self.tap_count = 0
        for record in reader:
            if record.tap:
                self.tap_count = record.number
            else:
                self.count = record.number + 1

    def load(self, numbers=None):
        chosen = {}
        reader = patterns.read(self.pattern_path)
        next(reader)
        for pattern in reader:
            if pattern.tap:
                break
            if numbers is None or pattern.number in numbers:
                chosen[pattern.number] = pattern
        return chosen

    def load_tap(self):
        reader = patterns.read(self.pattern_path)
        next(reader)
        return [record for record in reader if record.tap]

    def describe(self, failure):
        kind, pattern, chain, index, output, block, cycle, signal, expected, got = failure
        if block is not None:
            port = self.header.tap[signal] if self.header.tap else signal
            return f"{kind} TAP block {block} cycle {cycle} {port} expected {expected} got {got}"
        if chain is not None:
            instance = self.chains[int(chain)][int(index)] if 0 <= int(index) < len(self.chains[int(chain)]) else "?"
            return f"{kind} pattern {pattern} chain {chain} index {index} ({instance}) expected {expected} got {got}"
        return f"{kind} pattern {pattern} output {self.header.outputs[int(output)]} expected {expected} got {got}"


def write_stimulus(path, design, chosen):
    with open(path, "w") as handle:
        return patterns.write_stimulus(handle, design.header, chosen)


def log(tag, text):
    print(f"{tag}: {text}", flush=True)


def parameters(design):
    return {"CHAINS": len(design.header.chains), "INPUT_BITS": max(1, len(design.header.inputs)),
            "OUTPUT_BITS": max(1, len(design.header.outputs)), "PERIOD_PS": int(round(design.header.period_ns * 1000))}


# Compile the bench, the cell models and the netlist, returning the command that runs it
def build(simulator, folder, design, cells, tag, defines=(), jobs=6, report_every=100, netlist=None):
    os.makedirs(folder, exist_ok=True)
    netlist = netlist or design.netlist
    patterns.write_harness(os.path.join(folder, "scan_patterns_harness.vh"), design.header, design.netlist, design.top,
                           design.unknown)
    settings = dict(parameters(design), REPORT_EVERY=report_every)
    log_path = os.path.join(folder, f"build_{simulator}.log")
    for tool in {"icarus": ["iverilog", "vvp"], "verilator": ["verilator", "make"]}.get(simulator, []):
        if shutil.which(tool) is None:
            raise Failed(f"{tool} is not installed")
    start = time.time()
    if simulator == "icarus":
        executable = os.path.join(folder, "sim.vvp")
        command = ["iverilog", "-g2005", "-I", folder, "-s", TOP, "-o", executable]
        command += [f"-P{TOP}.{name}={value}" for name, value in settings.items()]
        command += [f"-D{name}" for name in defines]
        command += [BENCH, cells, netlist]
        run_command = ["vvp", "-n", executable]
    elif simulator == "verilator":
        objects = os.path.join(folder, "verilator")
        command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--threads", "1", "-O3",
                   "--x-assign", "unique", "--x-initial", "unique", "--x-initial-edge",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
                   "--top-module", TOP, f"-I{folder}", "--Mdir", objects, "-o", "sim", "-MAKEFLAGS", "OPT_FAST=-O2"]
        command += [f"-G{name}={value}" for name, value in settings.items()]
        command += [f"-D{name}" for name in defines]
        command += [BENCH, cells, netlist]
        run_command = [os.path.join(objects, "sim")]
    else:
        raise Failed(f"unknown simulator {simulator}")
    log(tag, f"building the {simulator} bench in {folder}")
    with open(log_path, "w") as handle:
        handle.write(" ".join(shlex.quote(part) for part in command) + "\n")
        handle.flush()
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log_path) as handle:
            tail = handle.read().splitlines()[-15:]
        for line in tail:
            log(tag, f"  {line}")
        raise Failed(f"{simulator} build failed with status {status}, see {log_path}")
    log(tag, f"{simulator} build took {time.time() - start:.0f} s")
    return run_command


class Result:
    def __init__(self):
        self.verdict = "error"
        self.message = ""
        self.patterns = 0
        self.bits = 0
        self.unload_bits = 0
        self.output_bits = 0
        self.mismatches = 0
        self.unknowns = 0
        self.first_mismatch = -1
        self.first_unknown = -1
        self.tap_blocks = 0
        self.tap_bits = 0
        self.first_tap_mismatch = -1
        self.first_tap_unknown = -1
        self.failures = []
        self.seconds = 0.0
        self.log = None


# Run one simulation, keeping its whole output in the log and passing progress lines on
def start(run_command, stimulus, log_path, arguments=()):
    command = run_command + [f"+stimulus={stimulus}"] + list(arguments)
    handle = open(log_path, "w")
    handle.write(" ".join(shlex.quote(part) for part in command) + "\n")
    handle.flush()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, bufsize=1)
    return process, handle


def finish(process, handle, log_path, timeout, tag=None, began=None):
    result = Result()
    result.log = log_path
    began = began or time.time()
    expired = []

    def expire():
        expired.append(True)
        process.kill()

    timer = threading.Timer(max(1.0, timeout - (time.time() - began)), expire)
    timer.start()
    for line in process.stdout:
        handle.write(line)
        line = line.rstrip("\n")
        failure = FAILURE.match(line)
        if failure:
            result.failures.append(failure.groups())
        verdict = VERDICT.match(line)
        if verdict:
            fields = verdict.groups()
            result.verdict = fields[0].lower()
            (result.patterns, result.bits, result.unload_bits, result.output_bits, result.tap_blocks, result.tap_bits,
             result.mismatches, result.unknowns, result.first_mismatch, result.first_tap_mismatch,
             result.first_unknown, result.first_tap_unknown) = (int(field) for field in fields[1:])
        elif line.startswith("scan-patterns: FAIL"):
            result.message = line[len("scan-patterns: FAIL "):]
        if tag and line.startswith("scan-patterns:") and not failure:
            log(tag, f"{time.time() - began:7.1f} s {line[len('scan-patterns: '):]}")
    status = process.wait()
    timer.cancel()
    if expired:
        result.verdict = "error"
        result.message = f"timed out after {timeout} s"
    handle.close()
    result.seconds = time.time() - began
    if status != 0 and result.verdict != "error":
        result.verdict = "error"
        result.message = f"simulator exited with status {status}"
    if result.verdict != "error" and result.message:
        result.verdict = "error"
    if result.verdict == "error" and not result.message:
        result.message = "the bench printed no verdict"
    return result


def simulate(run_command, stimulus, log_path, timeout, tag=None, arguments=()):
    began = time.time()
    process, handle = start(run_command, stimulus, log_path, arguments)
    return finish(process, handle, log_path, timeout, tag, began)
