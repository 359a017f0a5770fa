#!/usr/bin/env python3
# Scan pattern simulation on a gate-level netlist

import argparse
import os
import random
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import patterns
import simulate
from simulate import Failed, log

TAG = "pattern-sim"


def make_cells(arguments, folder):
    cells = os.path.join(folder, "cells.v")
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_models.py"),
               "--liberty", arguments.liberty, "--macros", arguments.macros, "--netlist", arguments.netlist, "--out", cells]
    if subprocess.run(command).returncode != 0:
        raise Failed("could not write the cell models")
    return cells


def split(numbers, groups):
    size = (len(numbers) + groups - 1) // groups
    return [numbers[i:i + size] for i in range(0, len(numbers), size)]


def main():
    parser = argparse.ArgumentParser(description="Apply a scan pattern file to a netlist through its scan chains")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain-report", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macros", required=True, help="folder of the memory Liberty files")
    parser.add_argument("--top", help="top module, by default the pattern file's design")
    parser.add_argument("--out", required=True)
    parser.add_argument("--icarus-patterns", default="all", help="'all', or how many patterns Icarus runs (the chain test and a random sample)")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each simulation")
    parser.add_argument("--skip-hash", action="store_true", help="do not compare the netlist's sha256 with the pattern file's")
    arguments = parser.parse_args()
    began = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    report = []
    try:
        # Read and check the pattern file
        log(TAG, f"reading {arguments.patterns}")
        design = simulate.Design(arguments.patterns, arguments.netlist, arguments.chain_report, arguments.top,
                                 arguments.skip_hash)
        for note in design.notes:
            log(TAG, note)
        header = design.header
        log(TAG, f"format version {header.version}, {design.count} patterns, {design.tap_count} TAP blocks, "
                 f"{len(header.chains)} chains of {min(header.lengths())} to {max(header.lengths())} flip-flops, "
                 f"{len(header.inputs)} forced inputs, {len(header.outputs)} strobed outputs")
        if header.tap:
            log(TAG, "TAP ports: " + ", ".join(f"{role} {name}" for role, name in header.tap.items()))
        if design.unknown:
            log(TAG, f"inputs the pattern file leaves open, driven unknown: {' '.join(design.unknown)}")
        if design.unobserved:
            log(TAG, f"outputs that are never strobed: {len(design.unobserved)}")
        cells = make_cells(arguments, arguments.out)

        # Write the stimulus of every pattern and every TAP block
        chosen = design.load()
        blocks = design.load_tap()
        everything = os.path.join(arguments.out, "all.stim")
        records = [chosen[n] for n in sorted(chosen)] + blocks
        simulate.write_stimulus(everything, design, records)
        cycles = patterns.stimulus_cycles(header, records)
        log(TAG, f"stimulus of {len(chosen)} patterns and {len(blocks)} TAP blocks, {cycles} cycles, in {everything}")

        # Run every pattern in Verilator, twice with different values where four states would have X
        verilator = simulate.build("verilator", os.path.join(arguments.out, "verilator"), design, cells, TAG,
                                   jobs=arguments.jobs)
        runs = [("verilator, macro outputs 0, state 0", []),
                ("verilator, macro outputs 1, random state", ["+macro_fill_one", "+verilator+rand+reset+2",
                                                               f"+verilator+seed+{arguments.seed + 1}"])]
        results = []
        for number, (label, extra) in enumerate(runs):
            log(TAG, f"{label}: all {len(chosen)} patterns and {len(blocks)} TAP blocks")
            result = simulate.simulate(verilator, everything, os.path.join(arguments.out, f"verilator_{number}.log"),
                                       arguments.timeout, TAG, extra)
            results.append((label, records, result))
            log(TAG, f"{label}: {result.verdict.upper()} in {result.seconds:.1f} s ({cycles / max(result.seconds, 1e-3):.0f} cycles/s)")

        # Run the chosen patterns in Icarus, split over parallel jobs, and every TAP block in order in one more run
        numbers = sorted(chosen)
        if arguments.icarus_patterns != "all" and int(arguments.icarus_patterns) < len(numbers):
            generator = random.Random(arguments.seed)
            numbers = [0] + sorted(generator.sample(numbers[1:], int(arguments.icarus_patterns) - 1))
        icarus = simulate.build("icarus", os.path.join(arguments.out, "icarus"), design, cells, TAG,
                                report_every=10)
        groups = [[chosen[n] for n in group] for group in split(numbers, max(1, arguments.jobs - (1 if blocks else 0)))]
        if blocks:
            groups.append(blocks)
        log(TAG, f"icarus: {len(numbers)} of {len(chosen)} patterns and {len(blocks)} TAP blocks in {len(groups)} parallel runs")
        running = []
        for number, group in enumerate(groups):
            stimulus = os.path.join(arguments.out, f"icarus_{number}.stim")
            simulate.write_stimulus(stimulus, design, group)
            process, handle = simulate.start(icarus, stimulus, os.path.join(arguments.out, f"icarus_{number}.log"))
            running.append((number, group, process, handle, time.time()))
        for number, group, process, handle, started in running:
            kind = "TAP blocks" if group[0].tap else "patterns"
            label = f"icarus run {number}, {kind} {group[0].number} to {group[-1].number}"
            result = simulate.finish(process, handle, os.path.join(arguments.out, f"icarus_{number}.log"),
                                     arguments.timeout, TAG if number in (0, len(groups) - 1) else None, started)
            group_cycles = patterns.stimulus_cycles(header, group)
            log(TAG, f"{label} ({len(group)} {kind}): {result.verdict.upper()} in {result.seconds:.0f} s "
                     f"({group_cycles / max(result.seconds, 1e-3):.1f} cycles/s)")
            results.append((label, group, result))
    except (Failed, patterns.PatternError) as problem:
        log(TAG, f"FAIL {problem}")
        sys.exit(1)

    # A run must have applied every pattern and TAP block of its stimulus
    for label, group, result in results:
        wanted = (sum(1 for r in group if not r.tap), sum(1 for r in group if r.tap))
        if result.verdict != "error" and (result.patterns, result.tap_blocks) != wanted:
            result.verdict = "error"
            result.message = (f"the bench applied {result.patterns} patterns and {result.tap_blocks} TAP blocks "
                              f"of {wanted[0]} and {wanted[1]}")

    # Report
    failed = False
    report.append(f"Scan pattern simulation of {arguments.patterns}")
    report.append(f"on {arguments.netlist}, chain report {arguments.chain_report}")
    report.append("Zero-delay cell models written from the Liberty functions; no timing is checked.")
    report.append("")
    report.append(f"{'run':58} {'patterns':>8} {'bits compared':>14} {'TAP blocks':>10} {'TAP bits':>9} "
                  f"{'mismatches':>10} {'unknown':>8} {'seconds':>8}  verdict")
    for label, group, result in results:
        report.append(f"{label:58} {result.patterns:8d} {result.bits:14d} {result.tap_blocks:10d} {result.tap_bits:9d} "
                      f"{result.mismatches:10d} {result.unknowns:8d} {result.seconds:8.0f}  {result.verdict.upper()}")
        if result.verdict != "pass":
            failed = True
    for label, group, result in results:
        if result.verdict == "error":
            report.append(f"{label}: could not run: {result.message}, see {result.log}")
        for failure in result.failures:
            report.append(f"{label}: {design.describe(failure)}")
    if design.unknown:
        report.append(f"Inputs left open by the pattern file, driven X (Verilator: 0 or random): {' '.join(design.unknown)}")
    report.append(f"Total time {time.time() - began:.0f} s")
    path = os.path.join(arguments.out, "pattern_sim.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in report[4:]:
        log(TAG, line)
    icarus = [r for label, _, r in results if label.startswith("icarus")]
    summary = (f"Verilator {results[0][2].patterns} patterns and {results[0][2].bits} bits, "
               f"{results[0][2].tap_blocks} TAP blocks and {results[0][2].tap_bits} TAP bits a run, twice; "
               f"Icarus {sum(r.patterns for r in icarus)} patterns and {sum(r.bits for r in icarus)} bits, "
               f"{sum(r.tap_blocks for r in icarus)} TAP blocks and {sum(r.tap_bits for r in icarus)} TAP bits; "
               f"{sum(r.mismatches for _, _, r in results)} mismatches, {sum(r.unknowns for _, _, r in results)} unknown; "
               f"report {path}")
    if failed:
        log(TAG, f"FAIL {summary}")
        sys.exit(1)
    log(TAG, f"PASS {summary}")


if __name__ == "__main__":
    main()
