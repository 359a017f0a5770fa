#!/usr/bin/env python3
# Liberty cells as gates

import argparse
import re
import sys


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.finditer(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(text):
    root = Group("root", [])
    stack = [root]
    pending = []
    for match in tokens(text):
        token = match.group(0)
        if token == "{":
            name, args = pending[0], [a.strip('"') for a in pending[1:] if a not in "(),"]
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            pending = []
        elif token == "}":
            stack.pop()
            pending = []
        elif token == ";":
            if len(pending) >= 3 and pending[1] == ":":
                stack[-1].attributes[pending[0]] = " ".join(pending[2:]).strip('"')
            pending = []
        else:
            pending.append(token)
    return root


# Expressions
class Expression:
    def __init__(self, text):
        self.items = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!'*&+|^()]", text)
        leftover = re.sub(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!'*&+|^()\s]", "", text)
        if leftover:
            raise ValueError(f"unexpected characters '{leftover}' in '{text}'")
        self.position = 0
        self.text = text

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"unparsed '{self.peek()}' in '{self.text}'")
        return tree

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("OR", terms)

    # Juxtaposition is an AND in Liberty
    def parse_and(self):
        terms = [self.parse_xor()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", ")", "^", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("AND", terms)

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else ("XOR", terms)

    def parse_unary(self):
        item = self.take()
        if item == "!":
            tree = ("NOT", [self.parse_unary()])
        elif item == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise ValueError(f"missing ')' in '{self.text}'")
        elif item in ("0", "1"):
            tree = ("ZERO" if item == "0" else "ONE", [])
        elif item is not None and re.match(r"[A-Za-z_]", item):
            tree = ("PIN", item)
        else:
            raise ValueError(f"unexpected '{item}' in '{self.text}'")
        while self.peek() == "'":
            self.take()
            tree = ("NOT", [tree])
        return tree


INVERTED = {"AND": "NAND", "OR": "NOR", "XOR": "XNOR", "NAND": "AND", "NOR": "OR", "XNOR": "XOR"}


def simplify(tree):
    kind, body = tree
    if kind == "PIN" or kind in ("ZERO", "ONE"):
        return tree
    children = [simplify(child) for child in body]
    if kind == "NOT":
        child = children[0]
        if child[0] == "NOT":
            return child[1][0]
        if child[0] in INVERTED:
            return (INVERTED[child[0]], child[1])
        if child[0] in ("ZERO", "ONE"):
            return ("ONE" if child[0] == "ZERO" else "ZERO", [])
        return ("NOT", children)
    flat = []
    for child in children:
        flat.extend(child[1] if child[0] == kind else [child])
    return (kind, flat)


class Template:
    def __init__(self):
        self.nodes = []
        self.count = 0

    # Return the name of a pin or of a new node holding the tree
    def emit(self, tree, name=None):
        kind, body = tree
        if kind == "PIN" and name is None:
            return body
        if kind == "PIN":
            self.nodes.append((name, "BUF", [body]))
            return name
        inputs = [self.emit(child) for child in body]
        if name is None:
            self.count += 1
            name = f"_{self.count}"
        self.nodes.append((name, kind, inputs))
        return name

    def function(self, text, name, pins):
        tree = simplify(Expression(text).parse())
        for used in leaves(tree):
            if used not in pins:
                raise ValueError(f"'{text}' uses {used}, which is not a pin")
        self.emit(tree, name)


def leaves(tree):
    kind, body = tree
    if kind == "PIN":
        return {body}
    names = set()
    for child in body:
        names |= leaves(child)
    return names


# Find the state table's next value, while the clock is low, as a function of the other inputs
def statetable_function(table, clock_pin):
    columns = table.args[0].split()
    state = table.args[1].split()[0]
    others = [name for name in columns if name != clock_pin]
    ones = set()
    for row in table.attributes["table"].split(","):
        inputs, _, outputs = [part.split() for part in row.split(":")]
        values = dict(zip(columns, inputs))
        if values[clock_pin] != "L":
            continue
        if outputs[0] not in ("L", "H") or any(values[name] not in ("L", "H") for name in others):
            raise ValueError(f"state table row '{row.strip()}' of {state} is not a plain level")
        if outputs[0] == "H":
            ones.add(tuple(values[name] == "H" for name in others))
    rows = len([row for row in table.attributes["table"].split(",") if row.split()[0] == "L"])
    if rows != 2 ** len(others):
        raise ValueError(f"state table of {state} does not list every input value with the clock low")
    everything = {tuple(bool(index >> bit & 1) for bit in range(len(others))) for index in range(2 ** len(others))}
    if ones == everything - {tuple(False for _ in others)}:
        return "+".join(others), state
    terms = ["*".join(name if value else "!" + name for name, value in zip(others, row)) for row in sorted(ones)]
    return "+".join("(" + term + ")" for term in terms) or "0", state


def convert(cell):
    name = cell.args[0]
    pins = {}
    for pin in cell.find("pin"):
        for pin_name in pin.args:
            pins[pin_name] = pin
    inputs = [p for p, g in pins.items() if g.attributes.get("direction") == "input"]
    outputs = [p for p, g in pins.items() if g.attributes.get("direction") in ("output", "inout")]
    others = [p for p, g in pins.items() if g.attributes.get("direction") not in ("input", "output", "inout", "internal")]
    template = Template()
    lines = [f"cell {name}", "inputs " + " ".join(inputs), "outputs " + " ".join(outputs)]

    if cell.attributes.get("is_filler_cell") == "true" or cell.attributes.get("is_decap_cell") == "true" or not outputs:
        if others:
            return [f"cell {name} unsupported: pins {' '.join(others)} have no direction"]
        return lines[:2] + ["kind none", "end"]

    for output in outputs:
        pin = pins[output]
        if pin.attributes.get("direction") == "inout":
            if "function" not in pin.attributes:
                return [f"cell {name} unsupported: pin {output} has no function"]
            return [f"cell {name} unsupported: pin {output} is an inout"]
        if "three_state" in pin.attributes:
            return [f"cell {name} unsupported: pin {output} is three-state"]

    flops = cell.find("ff")
    latches = cell.find("latch")
    tables = cell.find("statetable")
    try:
        if flops or latches:
            group = (flops or latches)[0]
            state, state_inverted = group.args[0], group.args[1] if len(group.args) > 1 else None
            if flops:
                kind = "flop"
                clock = group.attributes.get("clocked_on", "")
                if not re.fullmatch(r"!?[A-Za-z_][A-Za-z_0-9]*", clock):
                    raise ValueError(f"clock '{clock}' is not a single pin")
                lines.append(f"clock {clock.lstrip('!')} {'fall' if clock.startswith('!') else 'rise'}")
                template.function(group.attributes["next_state"], "next_state", inputs)
            else:
                kind = "latch"
                template.function(group.attributes["enable"], "enable", inputs)
                template.function(group.attributes["data_in"], "data", inputs)
            if "preset" in group.attributes:
                raise ValueError("preset is not modelled")
            template.function("!(" + group.attributes.get("clear", "0") + ")", "keep", inputs)
            for output in outputs:
                function = pins[output].attributes.get("function")
                if function == state:
                    lines.append(f"state {output} true")
                elif function == state_inverted:
                    lines.append(f"state {output} inverted")
                else:
                    raise ValueError(f"pin {output} function '{function}' is not the state")
            lines.insert(3, f"kind {kind}")
        elif tables and cell.attributes.get("clock_gating_integrated_cell"):
            clock = [p for p, g in pins.items() if g.attributes.get("clock_gate_clock_pin") == "true"]
            gated = [p for p, g in pins.items() if g.attributes.get("clock_gate_out_pin") == "true"]
            if len(clock) != 1 or len(gated) != 1:
                raise ValueError("clock gate without one clock pin and one gated clock pin")
            function, state = statetable_function(tables[0], clock[0])
            lines.insert(3, "kind clock_gate")
            lines.append(f"clock {clock[0]} rise")
            template.function(function, "enable", inputs)
            text = pins[gated[0]].attributes["state_function"].replace(state, "enable")
            template.function(text, gated[0], inputs + ["enable"])
        else:
            for output in outputs:
                function = pins[output].attributes.get("function")
                if function is None:
                    return [f"cell {name} unsupported: pin {output} has no function"]
                template.function(function, output, inputs)
            constant = all(kind in ("ZERO", "ONE") for (node, kind, _) in template.nodes if node in outputs)
            lines.insert(3, "kind tie" if constant and not inputs else "kind logic")
    except (ValueError, KeyError) as error:
        return [f"cell {name} unsupported: {error}"]

    for node, kind, node_inputs in template.nodes:
        lines.append(" ".join(["node", node, kind] + node_inputs))
    lines.append("end")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells = []
    for path in args.liberty:
        print(f"liberty-gates: reading {path}", flush=True)
        with open(path) as handle:
            root = parse(handle.read())
        for library in root.find("library"):
            cells.extend(library.find("cell"))
    if not cells:
        sys.exit(f"liberty-gates: FAIL no cells in {' '.join(args.liberty)}")

    converted = unsupported = 0
    with open(args.output, "w") as out:
        out.write("# Cell gates written by scripts/atpg/liberty_gates.py from\n")
        for path in args.liberty:
            out.write(f"# {path}\n")
        for cell in cells:
            lines = convert(cell)
            if "unsupported" in lines[0]:
                unsupported += 1
            else:
                converted += 1
            out.write("\n".join(lines) + "\n")
    print(f"liberty-gates: {converted} cells converted, {unsupported} unsupported, written to {args.output}")


if __name__ == "__main__":
    main()
