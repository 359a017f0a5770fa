#!/usr/bin/env python3
# Zero-delay cell models from Liberty

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty

PIN_PREFIX = "pin_"


class Unsupported(Exception):
    pass


# Parse a Liberty boolean expression
def parse_expression(text):
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = peek()
        if token is None:
            raise Unsupported(f"expression '{text}' ends early")
        if token == "!":
            take()
            node = ("not", primary())
        elif token == "(":
            take()
            node = either()
            if take() != ")":
                raise Unsupported(f"unbalanced parentheses in '{text}'")
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", take())
        else:
            raise Unsupported(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        # A space between two operands is an AND as well
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(items):
        raise Unsupported(f"unparsed rest '{' '.join(items[position:])}' in '{text}'")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        found.append(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


def simplify(tree):
    kind = tree[0]
    if kind in ("var", "const"):
        return tree
    children = [simplify(child) for child in tree[1:]]
    constants = [child[1] for child in children if child[0] == "const"]
    others = [child for child in children if child[0] != "const"]
    if kind == "not":
        return ("const", 1 - constants[0]) if constants else ("not", children[0])
    if not constants:
        return (kind,) + tuple(children)
    if not others:
        value = {"and": min, "or": max, "xor": lambda a, b: a ^ b}[kind](*constants)
        return ("const", value)
    value, other = constants[0], others[0]
    if kind == "and":
        return other if value else ("const", 0)
    if kind == "or":
        return ("const", 1) if value else other
    return ("not", other) if value else other


def substitute(tree, name, value):
    if tree[0] == "var":
        return ("const", value) if tree[1] == name else tree
    if tree[0] == "const":
        return tree
    return simplify((tree[0],) + tuple(substitute(child, name, value) for child in tree[1:]))


def verilog(tree, names):
    kind = tree[0]
    if kind == "var":
        return names(tree[1])
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1], names)} {operator} {verilog(tree[2], names)})"


# Write an expression that is exact for unknowns
# A variable read more than once (the select of a mux) is split off with ?:, which merges the two cofactors
# bit by bit, because the plain operators would turn S = X into X even where both data inputs agree.
def exact(tree, names):
    counts = {}
    for name in variables(tree):
        counts[name] = counts.get(name, 0) + 1
    repeated = sorted(name for name, count in counts.items() if count > 1)
    if not repeated:
        return verilog(tree, names)
    name = repeated[0]
    high = exact(substitute(tree, name, 1), names)
    low = exact(substitute(tree, name, 0), names)
    if high == low:
        return high
    return f"({names(name)} ? {high} : {low})"


def pin_groups(cell):
    return {pin.name(): pin for pin in cell.children("pin")}


# Turn a statetable into a latch: one input closes it (all its rows give N) and the other rows set the state
def statetable_latch(table, cell_name):
    inputs = table.args[0].split()
    rows = []
    for row in table.get("table", "").split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise Unsupported(f"{cell_name}: unparsed statetable row '{row.strip()}'")
        rows.append(fields)
    for column, control in enumerate(inputs):
        for closed, open_level in (("H", "L"), ("L", "H")):
            holding = [row for row in rows if row[0][column] == closed]
            setting = [row for row in rows if row[0][column] == open_level]
            if not holding or any(row[2] != ["N"] or any(v != "-" for k, v in enumerate(row[0]) if k != column) for row in holding):
                continue
            if any(row[1] != ["-"] or row[2][0] not in ("L", "H") for row in setting):
                continue
            others = [name for k, name in enumerate(inputs) if k != column]
            terms = []
            for row in setting:
                if row[2][0] != "H":
                    continue
                literals = []
                for k, level in enumerate(row[0]):
                    if k == column or level == "-":
                        continue
                    literals.append(inputs[k] if level == "H" else f"!{inputs[k]}")
                terms.append("(" + "*".join(literals) + ")" if literals else "1")
            combinations = 1
            for _ in others:
                combinations *= 2
            covered = sum(2 ** sum(1 for k, v in enumerate(row[0]) if k != column and v == "-") for row in setting)
            if covered != combinations:
                raise Unsupported(f"{cell_name}: statetable does not cover every input")
            enable = control if open_level == "H" else f"!{control}"
            return enable, "+".join(terms) if terms else "0"
    raise Unsupported(f"{cell_name}: statetable is not a latch")


def cell_model(cell):
    name = cell.name()
    pins = pin_groups(cell)
    for bus in cell.children("bus"):
        raise Unsupported(f"{name}: bus pin {bus.name()} in a standard cell")
    inputs = sorted(pin for pin, group in pins.items() if group.get("direction") == "input")
    outputs = sorted(pin for pin, group in pins.items() if group.get("direction") == "output")
    ports = outputs + inputs
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in outputs:
        lines.append(f"  output {pin};")
    for pin in inputs:
        lines.append(f"  input {pin};")

    # Empty cells: fillers, decaps, antenna diodes
    if not outputs:
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    states = {}
    body = []

    def names(variable):
        if variable in pins and pins[variable].get("direction") == "input":
            return PIN_PREFIX + variable
        if variable in states:
            return states[variable]
        raise Unsupported(f"{name}: unknown name '{variable}'")

    # Flip-flops
    for flop in cell.children("ff"):
        state, inverse = flop.args[0], flop.args[1]
        states[state] = state
        states[inverse] = f"~{state}"
        if flop.get("preset") and flop.get("clear"):
            raise Unsupported(f"{name}: flip-flop with both clear and preset")
        clocked = parse_expression(flop.get("clocked_on", ""))
        next_state = exact(parse_expression(flop.get("next_state", "")), names)
        body.append(f"  reg {state};")
        if clocked[0] == "var":
            clock = names(clocked[1])
        else:
            body.append(f"  wire clocked_on = {verilog(clocked, names)};")
            clock = "clocked_on"
        asynchronous = flop.get("clear") or flop.get("preset")
        if asynchronous:
            level = 0 if flop.get("clear") else 1
            body.append(f"  wire asynchronous = {verilog(parse_expression(asynchronous), names)};")
            body.append(f"  always @(posedge {clock} or posedge asynchronous)")
            body.append(f"    if (asynchronous === 1'b1) {state} <= 1'b{level};")
            body.append(f"    else if (asynchronous !== 1'b0) {state} <= 1'bx;")
            body.append(f"    else {state} <= {next_state};")
        else:
            body.append(f"  always @(posedge {clock}) {state} <= {next_state};")

    # Latches and statetables
    latches = []
    for latch in cell.children("latch"):
        if latch.get("preset"):
            raise Unsupported(f"{name}: latch with preset")
        latches.append((latch.args[0], latch.args[1], latch.get("enable", ""), latch.get("data_in", ""), latch.get("clear")))
    for table in cell.children("statetable"):
        enable, data = statetable_latch(table, name)
        latches.append((table.args[1].split()[0], None, enable, data, None))
    for state, inverse, enable, data, clear in latches:
        states[state] = state
        if inverse:
            states[inverse] = f"~{state}"
        open_expression = verilog(parse_expression(enable), names)
        data_expression = exact(parse_expression(data), names)
        label = f"{state}_open"
        body.append(f"  reg {state};")
        body.append(f"  wire {label} = {open_expression};")
        body.append(f"  wire {state}_data = {data_expression};")
        if clear:
            body.append(f"  wire {state}_clear = {verilog(parse_expression(clear), names)};")
            body.append(f"  always @({state}_clear or {label} or {state}_data)")
            body.append(f"    if ({state}_clear === 1'b1) {state} <= 1'b0;")
            body.append(f"    else if ({state}_clear !== 1'b0) {state} <= 1'bx;")
            body.append(f"    else if ({label} === 1'b1) {state} <= {state}_data;")
        else:
            body.append(f"  always @({label} or {state}_data)")
            body.append(f"    if ({label} === 1'b1) {state} <= {state}_data;")
        body.append(f"    else if ({label} !== 1'b0 && {state}_data !== {state}) {state} <= 1'bx;")

    # Outputs
    for pin in outputs:
        group = pins[pin]
        if group.get("three_state"):
            raise Unsupported(f"{name}: three-state output {pin}")
        function = group.get("function") or group.get("state_function")
        if function is None:
            raise Unsupported(f"{name}: output {pin} has no function")
        body.append(f"  assign {pin} = {exact(parse_expression(function), names)};")

    # Give every input its own wire, so that one pin can be forced without touching the net's other loads
    for pin in inputs:
        lines.append(f"  wire {PIN_PREFIX}{pin};")
        lines.append(f"  assign {PIN_PREFIX}{pin} = {pin};")
    lines += body
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def black_box(cell, widths):
    name = cell.name()
    ports = []
    clocks = []
    for group in cell.groups:
        if group.kind == "pin":
            ports.append((group.name(), group.get("direction"), None))
            if str(group.get("clock", "")).strip('"') == "true":
                clocks.append(group.name())
        elif group.kind == "bus":
            bus_type = group.get("bus_type")
            if bus_type not in widths:
                raise Unsupported(f"{name}: bus {group.name()} of unknown type {bus_type}")
            ports.append((group.name(), group.get("direction"), widths[bus_type]))
    if not ports:
        raise Unsupported(f"{name}: no pins")
    lines = [f"module {name} ({', '.join(port for port, _, _ in ports)});"]
    for port, direction, width in ports:
        if direction not in ("input", "output"):
            raise Unsupported(f"{name}: pin {port} has direction {direction}")
        size = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {direction}{size} {port};")
        if direction == "input":
            lines.append(f"  wire{size} {PIN_PREFIX}{port};")
            lines.append(f"  assign {PIN_PREFIX}{port} = {port};")

    # Outputs are unknown in four states, and in two states all 0, all 1 (+macro_fill_one) or random
    # (+macro_fill_random). The random fill is drawn again at each rising clock edge, with a nonblocking
    # assignment, so that registers on the same edge still take the old value.
    if not clocks:
        raise Unsupported(f"{name}: no clock pin to redraw the random fill on")
    lines.append("`ifdef VERILATOR")
    lines.append("  reg fill = 1'b0;")
    lines.append("  reg random_fill = 1'b0;")
    lines.append("  initial begin")
    lines.append("    if ($test$plusargs(\"macro_fill_one\")) fill = 1'b1;")
    lines.append("    if ($test$plusargs(\"macro_fill_random\")) random_fill = 1'b1;")
    lines.append("  end")
    for port, direction, width in ports:
        if direction != "output":
            continue
        count = abs(width[0] - width[1]) + 1 if width else 1
        words = "{" + ", ".join(["$urandom"] * ((count + 31) // 32)) + "}"
        lines.append(f"  reg [{count - 1}:0] random_{port};")
        lines.append("  initial begin")
        lines.append(f"    random_{port} = {words};")
        lines.append(f"    forever @({' or '.join('posedge ' + clock for clock in clocks)}) random_{port} <= {words};")
        lines.append("  end")
        lines.append(f"  assign {port} = random_fill ? random_{port} : {{{count}{{fill}}}};")
    lines.append("`else")
    for port, direction, width in ports:
        if direction == "output":
            count = abs(width[0] - width[1]) + 1 if width else 1
            lines.append(f"  assign {port} = {{{count}{{1'bx}}}};")
    lines.append("`endif")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def used_cells(netlist):
    found = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                found[match.group(1)] = found.get(match.group(1), 0) + 1
    return found


def main():
    parser = argparse.ArgumentParser(description="Write zero-delay Verilog models of the cells a netlist uses")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty")
    parser.add_argument("--macros", required=True, help="folder of the memory Liberty files")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the cells
    print(f"cell-models: reading {arguments.liberty}")
    standard = liberty.cells(liberty.read(arguments.liberty))
    used = used_cells(arguments.netlist)
    print(f"cell-models: {arguments.netlist} uses {len(used)} cell types in {sum(used.values())} instances")

    # Write each used cell
    modules = []
    failures = []
    for name in sorted(used):
        try:
            if name in standard:
                modules.append(cell_model(standard[name]))
                continue
            libraries = sorted(glob.glob(os.path.join(arguments.macros, f"{name}_typ_*.lib")))
            if not libraries:
                raise Unsupported(f"{name}: in neither {arguments.liberty} nor {arguments.macros}")
            root = liberty.read(libraries[0])
            macro = liberty.cells(root).get(name)
            if macro is None:
                raise Unsupported(f"{name}: not a cell of {libraries[0]}")
            modules.append(black_box(macro, liberty.bus_types(root)))
            print(f"cell-models: {name}: black box from {libraries[0]}")
        except Unsupported as problem:
            failures.append(str(problem))
    if failures:
        for problem in failures:
            print(f"cell-models: FAIL {problem}")
        sys.exit(1)

    with open(arguments.out, "w") as handle:
        handle.write(f"// Zero-delay cell models, written by scripts/patsim/cell_models.py from {arguments.liberty}\n\n")
        handle.write("`timescale 1ps / 1ps\n\n")
        handle.write("\n".join(modules))
    print(f"cell-models: wrote {len(modules)} models to {arguments.out}")


if __name__ == "__main__":
    main()
