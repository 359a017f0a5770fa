#!/usr/bin/env python3
# Capture model of a scan netlist

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_gates  # noqa: E402


def fail(message):
    print(f"netlist-model: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"netlist-model: {message}", flush=True)


# Cell gates
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.kind = None
        self.clock = None
        self.edge = None
        self.states = {}
        self.nodes = []
        self.problem = None

    def single(self):
        if self.kind != "logic" or len(self.inputs) != 1 or len(self.outputs) != 1 or len(self.nodes) != 1:
            return None
        node, kind, inputs = self.nodes[0]
        return kind if kind in ("BUF", "NOT") and inputs == self.inputs else None


def read_cells(path):
    cells = {}
    cell = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cell":
                cell = Cell(words[1])
                cells[cell.name] = cell
                if len(words) > 2:
                    cell.problem = " ".join(words[2:]).removeprefix("unsupported: ")
                    cell = None
            elif cell is None:
                fail(f"{path}:{number}: line outside a cell")
            elif words[0] == "inputs":
                cell.inputs = words[1:]
            elif words[0] == "outputs":
                cell.outputs = words[1:]
            elif words[0] == "kind":
                cell.kind = words[1]
            elif words[0] == "clock":
                cell.clock, cell.edge = words[1], words[2]
            elif words[0] == "state":
                cell.states[words[1]] = words[2] == "inverted"
            elif words[0] == "node":
                cell.nodes.append((words[1], words[2], words[3:]))
            elif words[0] == "end":
                cell = None
            else:
                fail(f"{path}:{number}: unparsed line")
    return cells


def read_macros(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            root = liberty_gates.parse(handle.read())
        for library in root.find("library"):
            types = {}
            for group in library.find("type"):
                types[group.args[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
            for cell in library.find("cell"):
                pins = {}
                for pin in cell.find("pin"):
                    pins[pin.args[0]] = (pin.attributes.get("direction"), None)
                for bus in cell.find("bus"):
                    width = types.get(bus.attributes.get("bus_type"))
                    if width is None:
                        fail(f"{path}: bus {bus.args[0]} of {cell.args[0]} has no known bus type")
                    pins[bus.args[0]] = (bus.attributes.get("direction"), width)
                macros[cell.args[0]] = pins
    return macros


# Spare cells for metal-only changes, by their fixed names
SPARE_GATES = {"inv": "sg13g2_inv_1", "buf": "sg13g2_buf_1", "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1",
               "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1", "mux2": "sg13g2_mux2_1", "xor2": "sg13g2_xor2_1"}
SPARE_NAME = re.compile(r"spare_c\d+_(?:(?P<gate>" + "|".join(SPARE_GATES) + r")(?:_\d+)?|(?P<flop>sdff)\w*|(?P<tie>tie)\w*)$")


def spare_kind(instance):
    match = SPARE_NAME.match(instance.split(".")[-1])
    if not match:
        return None
    return "gate" if match.group("gate") else "flop" if match.group("flop") else "tie"


def spare_problem(instance, master):
    match = SPARE_NAME.match(instance.split(".")[-1])
    if match.group("gate"):
        expected = [SPARE_GATES[match.group("gate")]]
    elif match.group("flop"):
        expected = ["sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"]
    else:
        expected = ["sg13g2_tielo", "sg13g2_tiehi"]
    if master not in expected:
        return f"spare cell {instance} is {master}, its name asks for {' or '.join(expected)}"
    return None


# Netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z_0-9$]*|\d+'[bB][01xXzZ]+|\d+|\[|\]|[(){},;:.=]|\S")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(text)]
    netlist = Netlist()
    position = 0

    def statement():
        nonlocal position
        end = position
        depth = 0
        while end < len(tokens):
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                depth -= 1
            elif tokens[end] == ";" and depth == 0:
                break
            end += 1
        words = tokens[position:end]
        position = end + 1
        return words

    def expression(words):
        bits = []
        if not words:
            return bits
        if words[0] == "{":
            depth, item = 0, []
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    bits.extend(expression(item))
                    item = []
                    continue
                depth += word == "{"
                depth -= word == "}"
                item.append(word)
            bits.extend(expression(item))
            return bits
        if re.fullmatch(r"\d+'[bB][01xXzZ]+", words[0]):
            digits = words[0].split("'")[1][1:]
            return ["const:" + digit.lower() for digit in digits]
        name = words[0]
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[" and words[3] == ":":
            high, low = int(words[2]), int(words[4])
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if len(words) == 1:
            if name in netlist.widths:
                high, low = netlist.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            return [name]
        raise ValueError(" ".join(words))

    while position < len(tokens):
        words = statement()
        if not words:
            continue
        if words[0] == "module":
            if netlist.module is not None:
                fail(f"{path}: more than one module")
            netlist.module = words[1]
            continue
        if words[0] == "endmodule":
            words = words[1:]
            if not words:
                continue
        if words[0] in ("input", "output", "inout", "wire"):
            width = None
            names = words[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in [n for n in names if n != ","]:
                if width:
                    netlist.widths[name] = width
                if words[0] != "wire":
                    netlist.directions[name] = words[0]
                    netlist.ports.append(name)
            continue
        if words[0] == "assign":
            split = words.index("=")
            left, right = expression(words[1:split]), expression(words[split + 1:])
            if len(left) != len(right):
                fail(f"{path}: assign of unequal widths: {' '.join(words)}")
            netlist.assigns.extend(zip(left, right))
            continue
        if len(words) >= 3 and words[2] == "(" and words[-1] == ")":
            master, name = words[0], words[1]
            connections = {}
            index = 3
            try:
                while index < len(words) - 1:
                    if words[index] == ",":
                        index += 1
                        continue
                    if words[index] != "." or words[index + 2] != "(":
                        raise ValueError(" ".join(words[index:index + 4]))
                    pin = words[index + 1]
                    depth, end = 1, index + 3
                    while depth:
                        depth += (words[end] == "(") - (words[end] == ")")
                        end += 1
                    connections[pin] = expression(words[index + 3:end - 1])
                    index = end
            except (ValueError, IndexError) as error:
                fail(f"{path}: instance {name}: unparsed connection {error}")
            netlist.instances.append((master, name, connections))
            continue
        fail(f"{path}: unparsed statement '{' '.join(words[:8])}'")
    if netlist.module is None:
        fail(f"{path}: no module")
    return netlist


def port_bits(netlist, name):
    if name in netlist.widths:
        high, low = netlist.widths[name]
        return [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
    return [name]


def read_chains(path, count):
    chains = collections.defaultdict(list)
    latches = collections.defaultdict(list)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["chain", "index", "domain", "instance"]:
        fail(f"{path}: no header line 'chain index domain instance'")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            continue
        if len(words) != 4 or not words[0].isdigit():
            fail(f"{path}:{number}: unparsed line '{line}'")
        chain, index, domain, instance = int(words[0]), words[1], words[2], words[3].replace("\\[", "[").replace("\\]", "]")
        if chain >= count:
            fail(f"{path}:{number}: chain {chain} beyond the {count} scan ports")
        if index == "-" and domain == "lockup":
            latches[chain].append((len(chains[chain]), instance))
            chains[chain].append(None)
        elif index.isdigit():
            if int(index) != sum(1 for e in chains[chain] if e is not None):
                fail(f"{path}:{number}: chain {chain} index {index} out of order")
            chains[chain].append((instance, domain))
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    elements = {}
    for chain in range(count):
        if not chains[chain]:
            fail(f"{path}: no flip-flops for chain {chain}")
        latch_names = iter(name for _, name in latches[chain])
        elements[chain] = [("latch", next(latch_names), "lockup") if e is None else ("flop", e[0], e[1]) for e in chains[chain]]
    return elements


# Gate network
class Network:
    def __init__(self):
        self.gates = {}
        self.order = []
        self.inputs = []
        self.input_roles = {}
        self.outputs = []
        self.local = {}

    def add(self, name, kind, inputs):
        if name in self.gates or name in self.input_roles:
            fail(f"gate {name} is defined twice")
        self.gates[name] = (kind, inputs)
        self.order.append(name)

    def add_input(self, name, role):
        if name in self.gates or name in self.input_roles:
            fail(f"input {name} is defined twice")
        self.inputs.append(name)
        self.input_roles[name] = role


def evaluate(kind, values):
    if kind == "BUF":
        return values[0]
    if kind == "NOT":
        return None if values[0] is None else 1 - values[0]
    if kind == "ONE":
        return 1
    if kind == "ZERO":
        return 0
    if kind in ("AND", "NAND", "OR", "NOR"):
        control = 0 if kind in ("AND", "NAND") else 1
        if control in values:
            result = control
        elif None in values:
            return None
        else:
            result = 1 - control
        return result if kind in ("AND", "OR") else 1 - result
    if kind in ("XOR", "XNOR"):
        if None in values:
            return None
        result = sum(values) % 2
        return result if kind == "XOR" else 1 - result
    if kind == "MUX":
        select, first, second = values
        if select is None:
            return first if first == second else None
        return first if select else second
    raise ValueError(kind)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain-count", type=int, required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--scan-in", required=True)
    parser.add_argument("--scan-out", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    report = open(os.path.join(args.output, "model_report.txt"), "w")

    def note(message):
        report.write(message + "\n")

    cells = read_cells(args.cells)
    macros = read_macros(args.macro_liberty)
    say(f"{len(cells)} cells from {args.cells}, {len(macros)} macros from {len(args.macro_liberty)} Liberty files")
    netlist = read_netlist(args.netlist)
    say(f"{args.netlist}: module {netlist.module}, {len(netlist.ports)} ports, {len(netlist.instances)} instances")
    elements = read_chains(args.chains, args.chain_count)
    say(f"{args.chains}: {sum(1 for c in elements.values() for e in c if e[0] == 'flop')} flip-flops "
        f"and {sum(1 for c in elements.values() for e in c if e[0] == 'latch')} lockup latches on {args.chain_count} chains")

    # Port roles
    constants = {}
    for item in args.constant:
        port, value = item.split("=")
        if port not in netlist.directions or netlist.directions[port] != "input":
            fail(f"constant {port} is not an input port")
        constants[port] = int(value)
    for port in args.clock + [args.scan_enable, args.scan_in]:
        if netlist.directions.get(port) != "input":
            fail(f"{port} is not an input port of {netlist.module}")
    if netlist.directions.get(args.scan_out) != "output":
        fail(f"{args.scan_out} is not an output port of {netlist.module}")
    scan_in_bits = port_bits(netlist, args.scan_in)
    scan_out_bits = port_bits(netlist, args.scan_out)
    if len(scan_in_bits) != args.chain_count or len(scan_out_bits) != args.chain_count:
        fail(f"{args.scan_in} and {args.scan_out} do not have {args.chain_count} bits")

    # Port values in capture and in shift; clocks sit low before their pulse
    capture_values = {}
    for port in args.clock:
        capture_values[port] = 0
    for bit in scan_in_bits:
        capture_values[bit] = 0
    for port, value in constants.items():
        for bit in port_bits(netlist, port):
            capture_values[bit] = value
    capture_values[args.scan_enable] = 0
    shift_values = dict(capture_values)
    shift_values[args.scan_enable] = 1
    for bit in scan_in_bits:
        del shift_values[bit]
    force_bits = [bit for port in netlist.ports if netlist.directions[port] == "input"
                  for bit in port_bits(netlist, port) if bit not in capture_values]
    measure_bits = [bit for port in netlist.ports if netlist.directions[port] == "output" and port != args.scan_out
                    for bit in port_bits(netlist, port)]

    # Join the nets of each assign
    alias = {}

    def find(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    ports = {bit for port in netlist.ports for bit in port_bits(netlist, port)}
    for left, right in netlist.assigns:
        left, right = find(left), find(right)
        if left != right:
            if right in ports and left not in ports:
                left, right = right, left
            alias[right] = left

    # Sort the instances
    masters = collections.Counter()
    logic_instances = []
    macro_instances = []
    no_logic = collections.Counter()
    drivers = {}
    loads = collections.defaultdict(list)
    for port in netlist.ports:
        for bit in port_bits(netlist, port):
            if netlist.directions[port] == "input":
                drivers[find(bit)] = ("port", bit)
            else:
                loads[find(bit)].append(("port", bit))
    instance_cell = {}
    pin_net = {}
    for master, name, connections in netlist.instances:
        masters[master] += 1
        if master in macros:
            macro_instances.append((master, name, connections))
            for pin, bits in connections.items():
                if pin not in macros[master]:
                    fail(f"macro {name} ({master}) has no pin {pin}")
                direction, width = macros[master][pin]
                size = 1 if width is None else abs(width[0] - width[1]) + 1
                if len(bits) != size:
                    fail(f"macro {name} pin {pin} has {len(bits)} bits, expected {size}")
                for position, bit in enumerate(reversed(bits)):
                    pin_bit = pin if width is None else f"{pin}[{min(width) + position}]"
                    if bit.startswith("const:"):
                        continue
                    if direction == "output":
                        if find(bit) in drivers:
                            fail(f"net {bit} has more than one driver")
                        drivers[find(bit)] = ("macro", name, pin_bit)
                    else:
                        loads[find(bit)].append(("macro", name, pin_bit))
            continue
        cell = cells.get(master)
        if cell is None:
            fail(f"instance {name}: cell {master} is neither in the cell Liberty nor a macro")
        if cell.problem:
            fail(f"instance {name}: cell {master} cannot be modelled ({cell.problem})")
        if cell.kind == "none":
            no_logic[master] += 1
            continue
        instance_cell[name] = cell
        logic_instances.append(name)
        for pin, bits in connections.items():
            if pin not in cell.inputs and pin not in cell.outputs:
                fail(f"instance {name}: cell {master} has no pin {pin}")
            if len(bits) > 1:
                fail(f"instance {name}: pin {pin} takes {len(bits)} bits")
            if not bits:
                continue
            net = bits[0] if bits[0].startswith("const:") else find(bits[0])
            pin_net[(name, pin)] = net
            if pin in cell.outputs:
                if net.startswith("const:"):
                    fail(f"instance {name}: output {pin} drives a constant")
                if net in drivers:
                    fail(f"net {net} has more than one driver")
                drivers[net] = ("cell", name, pin)
            else:
                loads[net].append(("cell", name, pin))
    say(f"{len(logic_instances)} logic cells, {len(macro_instances)} macros, {sum(no_logic.values())} cells without logic pins")

    # Spare cells: the cell that the name gives, gate outputs normally without a load
    spares = collections.Counter()
    for name in logic_instances:
        kind = spare_kind(name)
        if kind is None:
            continue
        problem = spare_problem(name, instance_cell[name].name)
        if problem:
            fail(problem)
        outputs_used = any(loads.get(pin_net.get((name, pin))) for pin in instance_cell[name].outputs)
        spares[kind + (" in use" if kind == "gate" and outputs_used else "")] += 1
    if spares:
        say("spare cells: " + ", ".join(f"{count} {kind}" for kind, count in sorted(spares.items())))

    # Chain elements
    chain_of = {}
    for chain, items in elements.items():
        position = 0
        for kind, name, domain in items:
            cell = instance_cell.get(name)
            if cell is None or cell.kind != ("flop" if kind == "flop" else "latch"):
                fail(f"chain {chain}: {name} is not a {'flip-flop' if kind == 'flop' else 'latch'} in the netlist")
            if kind == "flop":
                if "SCD" not in cell.inputs or "SCE" not in cell.inputs:
                    fail(f"chain {chain}: {name} ({cell.name}) is not a mux-D scan cell")
                chain_of[name] = (chain, position, domain)
                position += 1

    network = Network()
    floating = []

    def net_signal(net):
        if net is None:
            return None
        if net.startswith("const:"):
            return {"const:0": "gnd", "const:1": "vdd"}.get(net)
        driver = drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return "port:" + driver[1]
        if driver[0] == "macro":
            return f"{driver[1]}/{driver[2]}"
        return f"{driver[1]}/{driver[2]}"

    # Macro outputs are inputs that the tester cannot set
    for bit in force_bits:
        network.add_input(bit, ("force", bit))
    for chain in range(args.chain_count):
        for kind, name, domain in elements[chain]:
            if kind == "flop":
                network.add_input(f"{name}/state", ("load", chain, chain_of[name][1]))
    for master, name, connections in macro_instances:
        for pin, bits in connections.items():
            direction, width = macros[master][pin]
            if direction != "output":
                continue
            for position, bit in enumerate(reversed(bits)):
                pin_bit = pin if width is None else f"{pin}[{min(width) + position}]"
                network.add_input(f"{name}/{pin_bit}", ("x", "macro", name))

    # Cell pins and functions
    sequential = []
    for name in logic_instances:
        cell = instance_cell[name]
        for pin in cell.inputs:
            signal = net_signal(pin_net.get((name, pin)))
            if signal is None:
                signal = f"{name}/{pin}/open"
                network.add_input(signal, ("x", "floating", name))
                floating.append(f"{name}/{pin}")
            network.add(f"{name}/{pin}", "BUF", [signal])
        local = {pin: f"{name}/{pin}" for pin in cell.inputs}
        for node, kind, inputs in cell.nodes:
            gate = f"{name}/{node}"
            if kind == "BUF" and node not in cell.outputs:
                local[node] = local[inputs[0]]
                continue
            local[node] = gate
            operands = [local[i] for i in inputs]
            if kind in ("XOR", "XNOR") and len(operands) == 2:
                add_xor(network, gate, kind, operands)
            else:
                network.add(gate, kind, operands)
        if cell.kind in ("flop", "latch"):
            sequential.append(name)
            if name in chain_of:
                state = f"{name}/state"
            else:
                network.add_input(f"{name}/state", ("x", "state", name))
                if cell.kind == "latch":
                    network.add(f"{name}/transparent", "MUX", [local["enable"], local["data"], f"{name}/state"])
                    state = f"{name}/transparent"
                else:
                    state = f"{name}/state"
                network.add(f"{name}/held", "AND", [local["keep"], state])
                state = f"{name}/held"
            for pin, inverted in cell.states.items():
                network.add(f"{name}/{pin}", "NOT" if inverted else "BUF", [state])
        network.local[name] = local
    if floating:
        note(f"floating input pins, modelled as unknown: {len(floating)}")
        for pin in floating[:50]:
            note(f"  {pin}")
    say(f"{len(network.order)} gates, {len(floating)} floating input pins")

    # Constants in capture and shift
    def propagate(values):
        result = {}
        for name in network.inputs:
            result[name] = None
        order = topological(network)
        for gate in order:
            kind, inputs = network.gates[gate]
            operands = []
            for signal in inputs:
                if signal == "vdd":
                    operands.append(1)
                elif signal == "gnd":
                    operands.append(0)
                elif signal.startswith("port:"):
                    operands.append(values.get(signal[5:]))
                else:
                    operands.append(result[signal])
            result[gate] = evaluate(kind, operands)
        return result

    capture = propagate(capture_values)
    shift = propagate(shift_values)
    say("constants propagated for capture and shift")

    def capture_value(signal):
        if signal in ("vdd", "gnd"):
            return 1 if signal == "vdd" else 0
        if signal.startswith("port:"):
            return capture_values.get(signal[5:])
        return capture.get(signal)

    # Held flip-flops and their outputs
    held = [name for name in sequential if name not in chain_of and instance_cell[name].kind == "flop"
            and capture.get(f"{name}/held") == 0]
    loose = [name for name in sequential if name not in chain_of and name not in held and instance_cell[name].kind == "flop"]
    lockups = [name for name in sequential if instance_cell[name].kind == "latch"]
    note(f"flip-flops on the chains: {len(chain_of)}")
    note(f"flip-flops off the chains held at 0 by a constant reset: {len(held)}")
    note(f"flip-flops off the chains not held, modelled as unknown: {len(loose)}")
    for name in loose[:5]:
        note(f"  {name}")
    if len(loose) > 5:
        note(f"  and {len(loose) - 5} more, listed in clock_reset.txt")
    note(f"latches: {len(lockups)}")
    note("spare cells: " + (", ".join(f"{count} {kind}" for kind, count in sorted(spares.items())) or "none"))

    # Trace clocks back to their ports
    def clock_path(net, values):
        steps = []
        inverted = False
        for _ in range(256):
            driver = drivers.get(net)
            if driver is None:
                return steps, None, inverted, "undriven"
            if driver[0] == "port":
                return steps, driver[1], inverted, None
            if driver[0] == "macro":
                return steps, None, inverted, f"driven by macro {driver[1]}"
            name, pin = driver[1], driver[2]
            cell = instance_cell[name]
            if cell.kind == "clock_gate":
                steps.append((name, cell.clock, pin, "gate"))
                net = pin_net.get((name, cell.clock))
                continue
            single = cell.single()
            if single:
                steps.append((name, cell.inputs[0], pin, single))
                inverted ^= single == "NOT"
                net = pin_net.get((name, cell.inputs[0]))
                continue
            if cell.kind == "logic":
                through = resolve(name, pin, values)
                if through:
                    steps.append((name, through[0], pin, "resolved"))
                    inverted ^= through[1]
                    net = pin_net.get((name, through[0]))
                    continue
            return steps, None, inverted, f"passes {cell.name} {name}"
        return steps, None, inverted, "too deep"

    # Find the one input that a cell passes when its other inputs are constant
    def resolve(name, output, values):
        cell = instance_cell[name]
        local = network.local[name]
        fixed = {}
        free = []
        for pin in cell.inputs:
            value = values(local[pin])
            if value is None:
                free.append(pin)
            fixed[pin] = value
        if len(free) != 1:
            return None
        results = []
        for trial in (0, 1):
            env = dict(fixed)
            env[free[0]] = trial
            node_values = {}
            for pin in cell.inputs:
                node_values[pin] = env[pin]
            for node, kind, inputs in cell.nodes:
                node_values[node] = evaluate(kind, [node_values[i] for i in inputs])
            results.append(node_values[output])
        if results == [0, 1]:
            return free[0], False
        if results == [1, 0]:
            return free[0], True
        return None

    def shift_of(signal):
        if signal in ("vdd", "gnd"):
            return 1 if signal == "vdd" else 0
        if signal.startswith("port:"):
            return shift_values.get(signal[5:])
        return shift.get(signal)

    clock_domains = collections.Counter()
    clock_lines = {}
    clock_problems = []
    falling = []
    enables = {}
    clock_cells = collections.defaultdict(set)
    domain_mismatch = []
    for name in sequential:
        cell = instance_cell[name]
        pin = cell.clock if cell.kind == "flop" else "GATE_N"
        steps, root, inverted, problem = clock_path(pin_net.get((name, pin)), capture_value)
        gates = [step[0] for step in steps if step[3] == "gate"]
        for step in steps:
            clock_cells[name].add(step)
        if cell.kind == "latch":
            clock_lines[name] = f"{root or problem} {'fall' if inverted else 'rise'} gates -"
            continue
        if problem or root is None:
            clock_problems.append(f"{name}: clock {problem}")
            enables[name] = None
            continue
        edge_falls = inverted ^ (cell.edge == "fall")
        clock_lines[name] = f"{root} {'fall' if edge_falls else 'rise'} gates {','.join(gates) or '-'}"
        clock_domains[(root, edge_falls, len(gates))] += 1
        if name in chain_of:
            if root not in args.clock:
                clock_problems.append(f"{name}: clock from {root}, which is not pulsed in capture")
                enables[name] = "hold"
                continue
            if edge_falls:
                falling.append(name)
            if chain_of[name][2] != root:
                domain_mismatch.append(f"{name}: chain report domain {chain_of[name][2]}, clock traced to {root}")
            enables[name] = [f"{gate}/enable" for gate in gates]
    note("")
    note("clock sources of flip-flops (port, falling edge, clock gates on the path): count")
    for (root, edge, gates), count in sorted(clock_domains.items()):
        note(f"  {root} {'fall' if edge else 'rise'} {gates} gates: {count}")
    note(f"flip-flops on the chains clocked on the falling edge: {len(falling)}")
    for name in falling:
        note(f"  {name}")
    note(f"clock paths not resolved: {len(clock_problems)}")
    for line in clock_problems:
        note(f"  {line}")
    if domain_mismatch:
        for line in domain_mismatch[:20]:
            say(line)
        fail(f"{len(domain_mismatch)} chain flip-flops are in another clock domain than the chain report says")

    # Resets of the chain flip-flops
    def cone_inputs(signal, limit=200000):
        found = set()
        stack = [signal]
        seen = set()
        while stack and len(seen) < limit:
            item = stack.pop()
            if item in seen or item in ("vdd", "gnd"):
                continue
            seen.add(item)
            if item.startswith("port:"):
                found.add(item)
            elif item in network.input_roles:
                found.add(item)
            else:
                stack.extend(network.gates[item][1])
        return found

    reset_sources = collections.Counter()
    reset_lines = {}
    reset_problems = []
    for name in chain_of:
        local = network.local[name]
        value = capture_value(local["keep"])
        sources = cone_inputs(local["keep"])
        states = sorted(s for s in sources if network.input_roles.get(s, ("",))[0] == "load")
        ports_seen = sorted(s[5:] for s in sources if s.startswith("port:"))
        reset_sources[(value, " ".join(ports_seen), bool(states))] += 1
        reset_lines[name] = f"reset {'X' if value is None else value} ports {','.join(ports_seen) or '-'}"
        if value != 1:
            reset_problems.append(f"{name}: RESET_B is {'0' if value == 0 else 'not constant'} in capture"
                                  + (f", from loaded state of {states[0]}" if states else ""))
    note("")
    note("resets of chain flip-flops (RESET_B in capture, ports in its cone, loaded state behind constants in its cone): count")
    for (value, ports_seen, state), count in sorted(reset_sources.items(), key=str):
        note(f"  {'X' if value is None else value} [{ports_seen}] {'state' if state else 'no state'}: {count}")
    note(f"chain flip-flops whose reset is not held released in capture: {len(reset_problems)}")
    with open(os.path.join(args.output, "clock_reset.txt"), "w") as out:
        out.write("# Clock and reset of every flip-flop and latch: instance master chain clock edge gates reset ports\n")
        for name in sequential:
            place = chain_of.get(name)
            out.write(f"{name} {instance_cell[name].name} {'-' if place is None else place[0]} "
                      f"{clock_lines.get(name, 'unresolved')} {reset_lines.get(name, '-')}\n")
    for line in reset_problems:
        note(f"  {line}")

    # Captured values
    unload = {}
    for name, (chain, position, domain) in chain_of.items():
        local = network.local[name]
        enable = enables.get(name)
        if enable is None:
            unload[name] = None
            continue
        if enable == "hold":
            network.add(f"{name}/capture", "BUF", [f"{name}/state"])
            unload[name] = f"{name}/capture"
            continue
        if not enable:
            network.add(f"{name}/capture", "AND", [local["keep"], local["next_state"]])
        else:
            if len(enable) == 1:
                select = enable[0]
            else:
                select = f"{name}/capture_enable"
                network.add(select, "AND", enable)
            network.add(f"{name}/next", "MUX", [select, local["next_state"], f"{name}/state"])
            network.add(f"{name}/capture", "AND", [local["keep"], f"{name}/next"])
        unload[name] = f"{name}/capture"

    # Output ports get their own gate, so that every observed signal is a gate
    for bit in measure_bits:
        signal = net_signal(find(bit))
        if signal is None:
            note(f"output {bit} is undriven")
            network.add_input(f"{bit}/open", ("x", "floating", bit))
            signal = f"{bit}/open"
        network.add(f"{bit}/observe", "BUF", [signal])
        network.outputs.append((f"{bit}/observe", ("measure", bit)))
    for chain in range(args.chain_count):
        for kind, name, domain in elements[chain]:
            if kind == "flop" and unload[name] is not None:
                network.outputs.append((unload[name], ("unload", chain, chain_of[name][1])))
    note(f"chain flip-flops whose capture is unknown: {sum(1 for u in unload.values() if u is None)}")

    capture = propagate(capture_values)

    # Write the network
    order = topological(network)
    bench_path = os.path.join(args.output, "model.bench")

    def bench_signal(signal):
        if signal.startswith("port:"):
            value = capture_values.get(signal[5:])
            if value is None:
                return signal[5:]
            return "vdd" if value else "gnd"
        return signal

    bad = re.compile(r"[\s=(),#]")
    with open(bench_path, "w") as out:
        out.write(f"# Capture model of {netlist.module} written by scripts/atpg/netlist_model.py\n")
        for name in network.inputs:
            if bad.search(name):
                fail(f"name '{name}' cannot be written to .bench")
            out.write(f"INPUT({name})\n")
        for gate, role in network.outputs:
            out.write(f"OUTPUT({gate})\n")
        for gate in order:
            kind, inputs = network.gates[gate]
            if bad.search(gate):
                fail(f"name '{gate}' cannot be written to .bench")
            if kind in ("ONE", "ZERO"):
                out.write(f"{gate} = {'vdd' if kind == 'ONE' else 'gnd'}\n")
            else:
                out.write(f"{gate} = {kind}({', '.join(bench_signal(s) for s in inputs)})\n")
    with open(os.path.join(args.output, "model_inputs.txt"), "w") as out:
        out.write("# Inputs of model.bench in order: index name role\n")
        for index, name in enumerate(network.inputs):
            out.write(f"{index} {name} {' '.join(map(str, network.input_roles[name]))}\n")
    with open(os.path.join(args.output, "model_outputs.txt"), "w") as out:
        out.write("# Outputs of model.bench in order: index gate role\n")
        for index, (gate, role) in enumerate(network.outputs):
            out.write(f"{index} {gate} {' '.join(map(str, role))}\n")
    say(f"wrote {bench_path}: {len(network.inputs)} inputs, {len(network.outputs)} outputs, {len(order)} gates")

    # Pin faults and their structural tags
    observed = observation(network, order, capture_value, blocked=False)
    sensitized = observation(network, order, capture_value, blocked=True)
    off_chain = held + loose
    tap_cells = tap_cone(off_chain, instance_cell, pin_net, drivers, network, measure_bits, find, net_signal, cone_inputs)
    note("")
    note(f"cells in the cone of the flip-flops off the chains and of the outputs they reach: {len(tap_cells)}")
    tie_values = propagate({})
    units = cell_units(logic_instances, instance_cell, pin_net, drivers, loads, macro_instances)
    chain_faults = chain_rules(args, elements, chain_of, instance_cell, pin_net, drivers, loads, lockups, shift_of,
                               clock_cells, note, scan_in_bits, scan_out_bits, find,
                               lambda name, pin: resolve(name, pin, shift_of))

    # Mark the logic cells that feed macro inputs through logic alone
    feeds_macro = set()
    stack = [net for net, sinks in loads.items() if any(sink[0] == "macro" for sink in sinks)]
    seen_nets = set()
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = drivers.get(net)
        if not driver or driver[0] != "cell" or driver[1] in feeds_macro:
            continue
        feeds_macro.add(driver[1])
        if instance_cell[driver[1]].kind != "logic":
            continue
        for pin in instance_cell[driver[1]].inputs:
            if pin_net.get((driver[1], pin)) is not None:
                stack.append(pin_net[(driver[1], pin)])
    note(f"logic cells that feed macro inputs: {len(feeds_macro)}")

    with open(os.path.join(args.output, "pin_faults.txt"), "w") as out:
        out.write("# Pin faults written by scripts/atpg/netlist_model.py\n")
        out.write("# instance master pin direction gate capture_value observe tap chain_rule_0 chain_rule_1 tie_value unit\n")
        count = 0
        for name in logic_instances:
            cell = instance_cell[name]
            for pin in cell.inputs + cell.outputs:
                gate = f"{name}/{pin}"
                value = capture.get(gate)
                observe = "open" if sensitized.get(gate) else ("blocked" if observed.get(gate) else "unused")
                # A fault seen only at macro inputs is in the macro shadow, not unused
                if observe == "unused" and name in feeds_macro:
                    observe = "macro"
                rules = chain_faults.get((name, pin), {})
                out.write(f"{name} {cell.name} {pin} {'in' if pin in cell.inputs else 'out'} {gate} "
                          f"{'X' if value is None else value} {observe} {int(name in tap_cells)} "
                          f"{rules.get(0, '-')} {rules.get(1, '-')} "
                          f"{'X' if tie_values.get(gate) is None else tie_values[gate]} {units.get(name, '(none)')}\n")
                count += 2
    say(f"{count} pin faults on {len(logic_instances)} cells")

    # Cell counts and the equivalence classes of the pin faults
    note("")
    note("cells by master: count")
    for master, count in sorted(masters.items()):
        kind = "macro" if master in macros else cells[master].kind
        note(f"  {master} {kind}: {count}")
    collapsed = collapse(logic_instances, instance_cell, pin_net, drivers, loads)
    with open(os.path.join(args.output, "collapsed.txt"), "w") as out:
        out.write(f"collapsed {collapsed}\n")
    say(f"{collapsed} collapsed faults")
    report.close()


def unit_of(instance):
    parts = instance.split(".")
    kept = [part for part in parts[:-1] if "[" not in part and "$" not in part][:2]
    return ".".join(kept) if kept else "(top)"


# Name each cell after the unit of the nearest register, macro or port that it drives
def cell_units(logic_instances, instance_cell, pin_net, drivers, loads, macro_instances):
    units = {}
    queue = collections.deque()
    for name in logic_instances:
        cell = instance_cell[name]
        if cell.kind in ("flop", "latch"):
            units[name] = unit_of(name)
            for pin in cell.inputs:
                queue.append((pin_net.get((name, pin)), units[name]))
    for master, name, connections in macro_instances:
        for bits in connections.values():
            for bit in bits:
                queue.append((bit, unit_of(name)))
    for net, net_loads in loads.items():
        for load in net_loads:
            if load[0] == "port":
                queue.append((net, "port:" + load[1].split("[")[0]))
    while queue:
        net, unit = queue.popleft()
        driver = drivers.get(net)
        if driver is None or driver[0] != "cell" or driver[1] in units:
            continue
        units[driver[1]] = unit
        for pin in instance_cell[driver[1]].inputs:
            queue.append((pin_net.get((driver[1], pin)), unit))
    return units


# Write a two-input XOR as and/or gates, so that quaigh's fault collapsing keeps the faults of its inputs
def add_xor(network, gate, kind, operands):
    first, second = operands
    network.add(f"{gate}/not_0", "NOT", [first])
    network.add(f"{gate}/not_1", "NOT", [second])
    network.add(f"{gate}/and_0", "AND", [first, f"{gate}/not_1"])
    network.add(f"{gate}/and_1", "AND", [f"{gate}/not_0", second])
    network.add(gate, "OR" if kind == "XOR" else "NOR", [f"{gate}/and_0", f"{gate}/and_1"])


def topological(network):
    order = []
    state = {}
    for start in network.order:
        if start in state:
            continue
        stack = [(start, iter(network.gates[start][1]))]
        state[start] = 1
        while stack:
            gate, children = stack[-1]
            advanced = False
            for child in children:
                if child in network.gates:
                    if state.get(child) == 1:
                        fail(f"combinational loop through {child} and {gate}")
                    if child not in state:
                        state[child] = 1
                        stack.append((child, iter(network.gates[child][1])))
                        advanced = True
                        break
            if not advanced:
                stack.pop()
                state[gate] = 2
                order.append(gate)
    return order


# Gates with a structural path to an output, optionally through sensitizable side inputs only
def observation(network, order, value_of, blocked):
    reach = {gate: True for gate, role in network.outputs}
    for gate in reversed(order):
        if not reach.get(gate):
            continue
        kind, inputs = network.gates[gate]
        values = [value_of(s) for s in inputs]
        for index, signal in enumerate(inputs):
            if signal in ("vdd", "gnd") or signal.startswith("port:"):
                continue
            if blocked:
                others = values[:index] + values[index + 1:]
                if kind in ("AND", "NAND") and 0 in others:
                    continue
                if kind in ("OR", "NOR") and 1 in others:
                    continue
                if kind == "MUX":
                    select, first, second = values
                    if index == 0 and first is not None and first == second:
                        continue
                    if index == 1 and select == 0:
                        continue
                    if index == 2 and select == 1:
                        continue
            reach[signal] = True
    return reach


def tap_cone(held, instance_cell, pin_net, drivers, network, measure_bits, find, net_signal, cone_inputs):
    cone = set(held)
    stack = []
    for name in held:
        for pin in instance_cell[name].inputs:
            stack.append(pin_net.get((name, pin)))
    held_states = {f"{name}/state" for name in held}
    for bit in measure_bits:
        signal = net_signal(find(bit))
        if signal and cone_inputs(signal) & held_states:
            stack.append(find(bit))
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or driver[0] != "cell":
            continue
        name = driver[1]
        cell = instance_cell[name]
        if cell.kind in ("flop", "latch") or name in cone:
            continue
        cone.add(name)
        for pin in cell.inputs:
            stack.append(pin_net.get((name, pin)))
    return cone


def chain_rules(args, elements, chain_of, instance_cell, pin_net, drivers, loads, lockups, shift_of, clock_cells,
                note, scan_in_bits, scan_out_bits, find, resolve_shift):
    rules = collections.defaultdict(dict)

    def mark(name, pin, value, rule):
        rules[(name, pin)].setdefault(value, rule)

    # Follow buffers and inverters from a net to a target pin
    def route(net, target):
        parents = {net: None}
        queue = collections.deque([net])
        while queue:
            current = queue.popleft()
            for load in loads.get(current, []):
                if load == target:
                    path = []
                    while current is not None and parents[current] is not None:
                        path.append(parents[current][0])
                        current = parents[current][1]
                    return list(reversed(path))
                if load[0] != "cell":
                    continue
                cell = instance_cell[load[1]]
                if cell.single():
                    output = pin_net.get((load[1], cell.outputs[0]))
                    if output is not None and output not in parents:
                        parents[output] = (load[1], current)
                        queue.append(output)
        return None

    inversions = 0
    path_cells = 0
    for chain in range(args.chain_count):
        source = find(scan_in_bits[chain])
        start = f"port {scan_in_bits[chain]}"
        for kind, name, domain in elements[chain] + [("end", None, None)]:
            if kind == "end":
                target = ("port", scan_out_bits[chain])
            else:
                target = ("cell", name, "SCD" if kind == "flop" else "D")
            path = route(source, target) if source is not None else None
            if path is None:
                fail(f"chain {chain}: no buffer path from {start} to {target[1]} {target[2] if len(target) > 2 else ''}")
            for cell_name in path:
                cell = instance_cell[cell_name]
                inversions += cell.single() == "NOT"
                path_cells += 1
                for pin in cell.inputs + cell.outputs:
                    mark(cell_name, pin, 0, "scan_path")
                    mark(cell_name, pin, 1, "scan_path")
            if kind == "end":
                break
            for value in (0, 1):
                mark(name, target[2], value, "scan_path")
                mark(name, "Q", value, "scan_path")
            source = pin_net.get((name, "Q"))
            start = f"{name} Q"
    note("")
    note(f"chains traced from scan_in to scan_out through {path_cells} buffers and inverters ({inversions} inverters)")

    # Walk back from each target through buffers, inverters and cells that constants reduce to one input
    def tree(net, bad_values, rule, seen):
        stack = [(net, frozenset(bad_values))]
        while stack:
            current, bad = stack.pop()
            key = (current, bad)
            if key in seen:
                continue
            seen.add(key)
            driver = drivers.get(current)
            if driver is None or driver[0] != "cell":
                continue
            name, pin = driver[1], driver[2]
            cell = instance_cell[name]
            for value in bad:
                mark(name, pin, value, rule)
            single = cell.single()
            through = None
            if single:
                through = (cell.inputs[0], single == "NOT")
            elif cell.kind == "clock_gate" and pin == cell.outputs[0] and rule == "clock":
                through = (cell.clock, False)
            elif cell.kind == "logic" and rule != "clock":
                through = resolve_shift(name, pin)
            if through is None:
                continue
            input_bad = frozenset(v ^ through[1] for v in bad)
            for value in input_bad:
                mark(name, through[0], value, rule)
            stack.append((pin_net.get((name, through[0])), input_bad))

    seen = set()
    for name in chain_of:
        mark(name, "SCE", 0, "scan_enable")
        tree(pin_net.get((name, "SCE")), {0}, "scan_enable", seen)
        mark(name, "RESET_B", 0, "reset")
        tree(pin_net.get((name, "RESET_B")), {0}, "reset", seen)
        cell = instance_cell[name]
        for value in (0, 1):
            mark(name, cell.clock, value, "clock")
        tree(pin_net.get((name, cell.clock)), {0, 1}, "clock", seen)
    for name in lockups:
        mark(name, "RESET_B", 0, "lockup")
        tree(pin_net.get((name, "RESET_B")), {0}, "lockup", seen)
        mark(name, "GATE_N", 1, "lockup")
        for value in (0, 1):
            mark(name, "D", value, "scan_path")
            mark(name, "Q", value, "scan_path")

    # A clock gate's own scan enable pin stops the shift only where its GATE is not held high in shift
    gates_seen = set()
    gate_values = collections.Counter()
    for name in chain_of:
        for step in clock_cells.get(name, ()):
            if step[3] != "gate" or step[0] in gates_seen:
                continue
            gates_seen.add(step[0])
            gate_value = shift_of(f"{step[0]}/GATE")
            gate_values["X" if gate_value is None else gate_value] += 1
            if gate_value != 1:
                mark(step[0], "SCE", 0, "gate_enable")
                tree(pin_net.get((step[0], "SCE")), {0}, "gate_enable", seen)
            for value in (0, 1):
                mark(step[0], "CLK", value, "clock")
                mark(step[0], instance_cell[step[0]].outputs[0], value, "clock")
    note("clock gates on the clocks of chain flip-flops, by GATE value in shift: "
         + ", ".join(f"{value} {count}" for value, count in sorted(gate_values.items(), key=str)))
    return rules


# Structural equivalence classes of the pin faults
def collapse(logic_instances, instance_cell, pin_net, drivers, loads):
    parent = {}

    def find(item):
        root = item
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(item, item) != root:
            parent[item], item = root, parent[item]
        return root

    def union(a, b):
        a, b = find(a), find(b)
        if a != b:
            parent[a] = b

    faults = []
    for name in logic_instances:
        cell = instance_cell[name]
        for pin in cell.inputs + cell.outputs:
            for value in (0, 1):
                faults.append((name, pin, value))
                parent[(name, pin, value)] = (name, pin, value)
        if cell.kind == "logic" and len(cell.nodes) == 1 and len(cell.outputs) == 1:
            node, kind, inputs = cell.nodes[0]
            output = cell.outputs[0]
            controlling = {"AND": (0, 0), "NAND": (0, 1), "OR": (1, 1), "NOR": (1, 0)}
            if kind in ("BUF", "NOT") and inputs == cell.inputs:
                for value in (0, 1):
                    union((name, cell.inputs[0], value), (name, output, value ^ (kind == "NOT")))
            elif kind in controlling and sorted(inputs) == sorted(cell.inputs):
                control, result = controlling[kind]
                for pin in cell.inputs:
                    union((name, pin, control), (name, output, result))
    for net, driver in drivers.items():
        if driver[0] != "cell":
            continue
        net_loads = loads.get(net, [])
        if len(net_loads) == 1 and net_loads[0][0] == "cell" and net_loads[0][1] in instance_cell:
            for value in (0, 1):
                union((driver[1], driver[2], value), (net_loads[0][1], net_loads[0][2], value))
    return len({find(fault) for fault in faults})


if __name__ == "__main__":
    main()
