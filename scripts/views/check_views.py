"""Netlist against the GDS, and the corners' models and parasitics against each other"""

import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def netlist_masters(path):
    """Top module name and the instance count of every master in a flat netlist"""
    top = None
    masters = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                if top:
                    fail(f"{path} holds more than one module")
                top = line.split()[1].split("(")[0]
                continue
            match = INSTANCE.match(line)
            if not match:
                continue
            master = match.group(1)
            if master in KEYWORDS:
                continue
            masters[master] = masters.get(master, 0) + 1
    if not top or not masters:
        fail(f"{path} holds no module with instances")
    return top, masters


def check_netlist(args):
    import klayout.db as kdb

    # Read the cell names of the GDS
    layout = kdb.Layout()
    layout.read(args.gds)
    cells = {cell.name for cell in layout.each_cell()}
    tops = [cell.name for cell in layout.top_cells()]
    print(f"views: {args.gds}: {len(cells)} cells, top {' '.join(tops)}")

    # Find every master of each netlist among them
    failed = False
    for path in args.netlist:
        top, masters = netlist_masters(path)
        if tops != [top]:
            print(f"FAIL: {path} has top module {top}, the GDS top cell {' '.join(tops)}")
            failed = True
        missing = sorted(set(masters) - cells)
        for master in missing:
            print(f"FAIL: {path}: {masters[master]} instances of {master}, which the GDS lacks")
        failed |= bool(missing)
        print(f"views: {path}: {sum(masters.values())} instances of {len(masters)} masters, "
              f"{len(masters) - len(missing)} in the GDS")
    if failed:
        sys.exit(1)
    print("PASS: every master of the netlists is a cell of the GDS")


def largest_delay(path):
    """The library's name and its largest cell_rise or cell_fall table value, in its time unit"""
    with open(path) as handle:
        text = handle.read()
    name = re.search(r"^\s*library\s*\(\s*\"?(\w+)", text, re.M)
    unit = re.search(r"time_unit\s*:\s*\"1ns\"", text)
    if not name or not unit:
        fail(f"{path} has no library name or no time unit of 1 ns")
    values = []
    for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", text):
        values += [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", table.group(1))]
    if not values:
        fail(f"{path} has no delay tables")
    return name.group(1), max(values)


def check_corners(args):
    # Order the corners by their largest delay, slow first
    delays = []
    for pair in args.lib:
        corner, path = pair.split("=", 1)
        library, delay = largest_delay(path)
        if library != f"{args.cell}_{corner}":
            fail(f"{path} is library {library}, not {args.cell}_{corner}")
        print(f"views: {library}: largest delay {delay:.3f} ns")
        delays.append((corner, delay))
    for (slower, slow_delay), (faster, fast_delay) in zip(delays, delays[1:]):
        if not slow_delay > fast_delay:
            fail(f"the {faster} model's largest delay {fast_delay:.3f} ns is not below the {slower} model's "
                 f"{slow_delay:.3f} ns")
    print(f"PASS: the models are ordered {', '.join(corner for corner, _ in delays)} by delay")


def spef_header(path):
    """The capacitance unit in pF and the D_NET count of a SPEF file, and its lines"""
    with open(path) as handle:
        lines = handle.read().splitlines()
    units = [line for line in lines if line.startswith("*C_UNIT")]
    if len(units) != 1:
        fail(f"{path} has {len(units)} *C_UNIT lines, not 1")
    match = re.fullmatch(r"\*C_UNIT\s+([0-9.]+)\s+PF", units[0])
    if not match:
        fail(f"{path}: unparsed capacitance unit '{units[0]}'")
    nets = sum(line.startswith("*D_NET") for line in lines)
    if not nets:
        fail(f"{path} has no *D_NET")
    return float(match.group(1)), nets, lines


def check_spef(args):
    # The nominal extraction is in pF
    unit, nets, nominal = spef_header(args.nominal)
    if unit != 1.0:
        fail(f"{args.nominal} has a capacitance unit of {unit} pF, not 1 pF")
    print(f"views: {args.nominal}: nominal, {nets} nets")

    # Each corner's copy differs from it in the capacitance unit only
    for entry in args.corner:
        corner, path, scale = entry.split("=")
        unit, count, lines = spef_header(path)
        if abs(unit - float(scale)) > 1e-9:
            fail(f"{path}: the {corner} corner's capacitance unit is {unit} pF, not {scale} pF")
        changed = [index for index, (line, base) in enumerate(zip(lines, nominal))
                   if line != base and not line.startswith("*C_UNIT")]
        if len(lines) != len(nominal) or changed:
            where = f"line {changed[0] + 1}" if changed else f"{len(lines)} lines against {len(nominal)}"
            fail(f"{path} differs from {args.nominal} beyond the capacitance unit, at {where}")
        print(f"views: {path}: {corner} corner, capacitance unit {unit} pF, {count} nets")
    print(f"PASS: the corners' parasitics are the nominal extraction scaled by their capacitance unit")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("--gds", required=True)
    netlist.add_argument("--netlist", action="append", required=True)
    corners = commands.add_parser("corners")
    corners.add_argument("--cell", required=True)
    corners.add_argument("--lib", action="append", required=True, help="corner=path, slowest first")
    spef = commands.add_parser("spef")
    spef.add_argument("--nominal", required=True)
    spef.add_argument("--corner", action="append", required=True, help="corner=path=capacitance unit in pF")
    args = parser.parse_args()
    if args.command == "netlist":
        check_netlist(args)
    elif args.command == "corners":
        check_corners(args)
    else:
        check_spef(args)


if __name__ == "__main__":
    main()
