#!/usr/bin/env python3
# TAP test and its fault grade

import argparse
import collections
import fnmatch
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_model import read_cells, read_netlist, port_bits, read_chains  # noqa: E402


def fail(message):
    print(f"tap-test: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"tap-test: {message}", flush=True)


# IEEE 1149.1 controller states and their moves on tms 0 and 1
MOVES = {
    "reset": ("idle", "reset"), "idle": ("idle", "select_dr"),
    "select_dr": ("capture_dr", "select_ir"), "capture_dr": ("shift_dr", "exit1_dr"),
    "shift_dr": ("shift_dr", "exit1_dr"), "exit1_dr": ("pause_dr", "update_dr"),
    "pause_dr": ("pause_dr", "exit2_dr"), "exit2_dr": ("shift_dr", "update_dr"),
    "update_dr": ("idle", "select_dr"), "select_ir": ("capture_ir", "reset"),
    "capture_ir": ("shift_ir", "exit1_ir"), "shift_ir": ("shift_ir", "exit1_ir"),
    "exit1_ir": ("pause_ir", "update_ir"), "pause_ir": ("pause_ir", "exit2_ir"),
    "exit2_ir": ("shift_ir", "update_ir"), "update_ir": ("idle", "select_dr"),
}


class Sequence:
    def __init__(self, generator):
        self.generator = generator
        self.tms = []
        self.tdi = []
        self.trst = []
        self.state = "reset"
        self.moves = collections.Counter()

    def clock(self, tms, tdi=None, trst=1):
        if not trst or (self.trst and not self.trst[-1]):
            if not tms:
                fail("tms must be high while trst_n is low and when it is released")
        self.tms.append(tms)
        self.tdi.append(self.generator.randrange(2) if tdi is None else tdi)
        self.trst.append(trst)
        if trst:
            self.moves[(self.state, tms)] += 1
            self.state = MOVES[self.state][tms]
        else:
            self.state = "reset"

    def walk(self, *moves):
        for tms in moves:
            self.clock(tms)

    def reset(self):
        self.clock(1, trst=0)
        self.clock(1, trst=0)

    def to_idle(self):
        while self.state != "idle":
            if self.state == "reset":
                self.clock(0)
            elif self.state in ("shift_dr", "shift_ir", "pause_dr", "pause_ir", "capture_dr", "capture_ir"):
                self.clock(1)
            elif self.state in ("exit1_dr", "exit1_ir", "exit2_dr", "exit2_ir"):
                self.clock(1)
            elif self.state in ("update_dr", "update_ir"):
                self.clock(0)
            else:
                self.clock(1)

    # Shift bits (first bit first) through the selected register, pausing after the given counts
    def shift(self, bits, pauses=(), pause_cycles=2):
        for index, bit in enumerate(bits):
            last = index == len(bits) - 1
            if index + 1 in pauses and not last:
                self.clock(1, bit)
                for _ in range(pause_cycles):
                    self.clock(0)
                self.clock(1)
                self.clock(0)
            else:
                self.clock(1 if last else 0, bit)

    def scan(self, register, bits, pauses=(), leave_by_update=0):
        if self.state == "reset":
            self.clock(0)
        if self.state == "idle":
            self.clock(1)
        if self.state != "select_dr":
            fail(f"scan from {self.state}")
        if register == "ir":
            self.clock(1)
        self.clock(0)
        if not bits:
            self.clock(1)
        else:
            self.clock(0)
            self.shift(bits, pauses)
        self.clock(1)
        self.clock(leave_by_update)

    # Enter Shift and leave the scan unfinished
    def scan_open(self, register, bits):
        if self.state == "reset":
            self.clock(0)
        if self.state == "idle":
            self.clock(1)
        if register == "ir":
            self.clock(1)
        self.clock(0)
        self.clock(0)
        for bit in bits:
            self.clock(0, bit)

    def instruction(self, code, extra=(), pauses=()):
        self.scan("ir", list(extra) + [code >> bit & 1 for bit in range(4)], pauses)

    def random_bits(self, count):
        return [self.generator.randrange(2) for _ in range(count)]


# Program of one TAP block
def block_program(sequence, number, data_bits):
    generator = sequence.generator
    sequence.reset()
    sequence.walk(1, 1, 0, 0)

    # IDCODE after reset, with a pause in the shift
    sequence.scan("dr", sequence.random_bits(40), pauses=(17,))

    # Results register, captured and shifted through twice over
    sequence.instruction(0b1001, extra=sequence.random_bits(4), pauses=(3,))
    sequence.scan("dr", sequence.random_bits(data_bits + 24), pauses=(data_bits // 2,))
    sequence.scan("dr", sequence.random_bits(data_bits + 4), leave_by_update=1)

    # Control register: start, read back, and capture without a shift
    sequence.instruction(0b1000)
    if number % 2 == 0:
        sequence.scan("dr", sequence.random_bits(4) + [0, 1])
    sequence.scan("dr", sequence.random_bits(4) + [1, generator.randrange(2)])
    for _ in range(3):
        sequence.scan("dr", sequence.random_bits(6))
    sequence.scan("dr", [])
    sequence.walk(0, 0, 0)
    sequence.scan("dr", sequence.random_bits(6), leave_by_update=1)
    sequence.scan("dr", sequence.random_bits(5))

    # Every other instruction code, each with a short data scan
    codes = [code for code in range(16) if code not in (0b0001, 0b1000, 0b1001)]
    generator.shuffle(codes)
    for code in codes:
        sequence.instruction(code)
        sequence.scan("dr", sequence.random_bits(5), pauses=(2,) if code % 3 == 0 else ())
    sequence.instruction(0b0001)
    sequence.scan("dr", sequence.random_bits(36))

    # Test-Logic-Reset from shifting, and IDCODE selected again
    sequence.instruction(0b1001)
    sequence.scan("dr", [], leave_by_update=1)
    sequence.walk(0, 0)
    sequence.walk(1, 1, 1, 1, 1)
    sequence.walk(0)
    sequence.scan("dr", sequence.random_bits(34))

    # Reset in the middle of a results shift, then the start left pending across a reset
    sequence.instruction(0b1001)
    sequence.scan_open("dr", sequence.random_bits(data_bits // 3))
    sequence.clock(1, trst=0)
    sequence.walk(1, 0)
    sequence.scan("dr", sequence.random_bits(34))
    sequence.instruction(0b1000)
    sequence.scan("dr", sequence.random_bits(4) + [1, 0])
    sequence.clock(1, trst=0)
    sequence.walk(1, 0)
    sequence.instruction(0b1000)
    sequence.scan("dr", sequence.random_bits(6))

    # Select-IR to Test-Logic-Reset, and a random walk
    sequence.walk(1, 1, 1, 0)
    for _ in range(48):
        sequence.clock(generator.randrange(2))
    sequence.to_idle()


# Network of the cells that feed the TAP
class Model:
    def __init__(self):
        self.cells = []
        self.flops = []
        self.net_index = {}
        self.outputs = {}


def build_model(args):
    cells = read_cells(args.cells)
    netlist = read_netlist(args.netlist)
    elements = read_chains(args.chains, args.chain_count) if args.chain_count else {}
    chain_position = {}
    for chain, items in elements.items():
        position = 0
        for kind, name, _ in items:
            if kind == "flop":
                chain_position[name] = (chain, position)
                position += 1

    # Pin faults and the cells marked as the TAP's
    faults = []
    tap_cells = set()
    with open(args.pin_faults) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 12:
                fail(f"{args.pin_faults}:{number}: unparsed line")
            if words[7] == "1":
                tap_cells.add(words[0])
                faults.append((words[0], words[2], 0))
                faults.append((words[0], words[2], 1))
    if not tap_cells:
        fail(f"{args.pin_faults} marks no TAP cell")

    # Nets, with the assigns joined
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

    instances = {}
    drivers = {}
    for master, name, connections in netlist.instances:
        cell = cells.get(master)
        instances[name] = (master, cell, connections)
        if cell is None:
            for pin, bits in connections.items():
                for bit in bits:
                    if not bit.startswith("const:"):
                        drivers.setdefault(find(bit), ("macro", name, pin))
            continue
        for pin in cell.outputs:
            bits = connections.get(pin)
            if bits:
                drivers[find(bits[0])] = ("cell", name, pin)
    for port in netlist.ports:
        if netlist.directions[port] == "input":
            for bit in port_bits(netlist, port):
                drivers[find(bit)] = ("port", bit)
    return cells, netlist, find, instances, drivers, tap_cells, faults, chain_position


def generate_code(args, instances, drivers, find, tap_cells, faults, chain_position, width):
    everything = (1 << width) - 1
    fault_bit = {}
    for index, (name, pin, value) in enumerate(faults):
        fault_bit[(name, pin, value)] = 1 << (index + 1)

    net_names = {}
    sources = {}

    def net_variable(net):
        if net not in net_names:
            net_names[net] = len(net_names)
        return f"n{net_names[net]}"

    # Topological order of the logic, with flip-flop outputs as sources
    order = []
    mark = {}
    flops = []
    for name in sorted(tap_cells):
        master, cell, connections = instances[name]
        if cell is None:
            fail(f"TAP cell {name} ({master}) has no gate model")
        if cell.kind == "flop":
            flops.append(name)
    flop_set = set(flops)
    boundary = collections.Counter()

    def visit(name):
        stack = [(name, False)]
        while stack:
            item, done = stack.pop()
            if done:
                mark[item] = 2
                order.append(item)
                continue
            if mark.get(item) == 2:
                continue
            if mark.get(item) == 1:
                fail(f"combinational loop through {item}")
            mark[item] = 1
            stack.append((item, True))
            master, cell, connections = instances[item]
            for pin in cell.inputs:
                bits = connections.get(pin)
                if not bits or bits[0].startswith("const:"):
                    continue
                driver = drivers.get(find(bits[0]))
                if driver and driver[0] == "cell" and driver[1] in tap_cells and driver[1] not in flop_set:
                    if mark.get(driver[1]) != 2:
                        stack.append((driver[1], False))

    for name in sorted(tap_cells):
        if name not in flop_set:
            visit(name)

    # Inputs of the network: ports, loaded chain flip-flops, macros
    lines = []
    constants = []

    def constant(value):
        constants.append(value)
        return f"K[{len(constants) - 1}]"

    ALL = constant(everything)

    def source(net):
        variable = net_variable(net)
        if net in sources:
            return variable
        if net.startswith("const:"):
            sources[net] = ("const", net[6:])
            return variable
        driver = drivers.get(net)
        if driver is None:
            sources[net] = ("x", "undriven")
            boundary["undriven"] += 1
        elif driver[0] == "port":
            sources[net] = ("port", driver[1])
        elif driver[0] == "macro":
            sources[net] = ("x", "macro")
            boundary["macro"] += 1
        elif driver[1] in tap_cells:
            return variable
        elif driver[1] in chain_position:
            master, cell, connections = instances[driver[1]]
            sources[net] = ("load", chain_position[driver[1]], cell.states[driver[2]])
            boundary["chain flip-flop"] += 1
        else:
            sources[net] = ("x", driver[1])
            boundary["other cell"] += 1
        return variable

    def inject(variable, name, pin):
        stuck0 = fault_bit.get((name, pin, 0), 0)
        stuck1 = fault_bit.get((name, pin, 1), 0)
        if not stuck0 and not stuck1:
            return variable
        keep0, keep1 = constant(everything ^ stuck0), constant(everything ^ stuck1)
        force0, force1 = constant(stuck0), constant(stuck1)
        return f"(({variable}[0] & {keep0}) | {force1}, ({variable}[1] & {keep1}) | {force0})"

    def gate(kind, operands):
        if kind == "BUF":
            return operands[0]
        if kind == "NOT":
            return f"({operands[0]}[1], {operands[0]}[0])"
        if kind == "ZERO":
            return f"(0, {ALL})"
        if kind == "ONE":
            return f"({ALL}, 0)"
        if kind in ("AND", "NAND"):
            one = " & ".join(f"{o}[0]" for o in operands)
            zero = " | ".join(f"{o}[1]" for o in operands)
        elif kind in ("OR", "NOR"):
            one = " | ".join(f"{o}[0]" for o in operands)
            zero = " & ".join(f"{o}[1]" for o in operands)
        elif kind in ("XOR", "XNOR"):
            one, zero = f"{operands[0]}[0]", f"{operands[0]}[1]"
            for operand in operands[1:]:
                one, zero = (f"((({one}) & {operand}[1]) | (({zero}) & {operand}[0]))",
                             f"((({one}) & {operand}[0]) | (({zero}) & {operand}[1]))")
        else:
            fail(f"gate kind {kind} is not modelled")
        if kind in ("NAND", "NOR", "XNOR"):
            one, zero = zero, one
        return f"({one}, {zero})"

    # One evaluation of the network: pins, nodes and outputs of every cell
    latch_count = 0
    latch_of = {}
    flop_pins = {}
    body = []
    for name in order + flops:
        master, cell, connections = instances[name]
        local = {}
        for pin in cell.inputs:
            bits = connections.get(pin)
            if not bits:
                fail(f"{name} pin {pin} is not connected")
            net = bits[0] if bits[0].startswith("const:") else find(bits[0])
            variable = source(net)
            pin_variable = f"p{len(body)}"
            body.append(f"{pin_variable} = {inject(variable, name, pin)}")
            local[pin] = pin_variable
        if cell.kind in ("latch", "clock_gate"):
            latch_of[name] = latch_count
            latch_count += 1
        for node, kind, node_inputs in cell.nodes:
            operands = []
            for item in node_inputs:
                if cell.kind == "clock_gate" and item == "enable":
                    operands.append("latched")
                else:
                    operands.append(local[item])
            variable = f"g{len(body)}"
            body.append(f"{variable} = {gate(kind, operands)}")
            local[node] = variable
            if cell.kind == "clock_gate" and node == "enable":
                clock = local[cell.clock]
                index = latch_of[name]
                body.append(f"latched = (({clock}[1] & {variable}[0]) | ({clock}[0] & L[{index}][0]) | "
                            f"({variable}[0] & L[{index}][0]), ({clock}[1] & {variable}[1]) | "
                            f"({clock}[0] & L[{index}][1]) | ({variable}[1] & L[{index}][1]))")
                body.append(f"L[{index}] = latched")
        if cell.kind == "latch":
            index = latch_of[name]
            enable, data, keep = local["enable"], local["data"], local["keep"]
            body.append(f"state = (({enable}[0] & {data}[0]) | ({enable}[1] & L[{index}][0]) | "
                        f"({data}[0] & L[{index}][0]), ({enable}[0] & {data}[1]) | ({enable}[1] & L[{index}][1]) | "
                        f"({data}[1] & L[{index}][1]))")
            body.append(f"state = (state[0] & {keep}[0], state[1] | {keep}[1])")
            body.append(f"L[{index}] = state")
            state = "state"
        elif cell.kind == "flop":
            flop_pins[name] = (local[cell.clock], local["next_state"], local["keep"])
            state = f"S[{flops.index(name)}]"
        else:
            state = None
        for pin in cell.outputs:
            bits = connections.get(pin)
            if cell.kind in ("flop", "latch"):
                value = state if not cell.states[pin] else f"({state}[1], {state}[0])"
            else:
                value = local[pin]
            if not bits:
                continue
            net = find(bits[0])
            variable = net_variable(net)
            sources[net] = ("cell", name)
            body.append(f"{variable} = {inject(value, name, pin)}")

    # Flip-flops are evaluated last, so move their output lines to the front
    front = [line for line in body if "S[" in line.split("=", 1)[1] and line.split()[0].startswith("n")]
    rest = [line for line in body if line not in front]
    code = ["def evaluate(I, S, L, K):"]
    for net, origin in sources.items():
        if origin[0] in ("port", "load", "x", "const"):
            code.append(f"    {net_variable(net)} = I[{net_names[net]}]")
    code.extend("    " + line for line in front + rest)
    returns = []
    for name in flops:
        returns.extend(flop_pins[name])
    code.append(f"    F = ({', '.join(returns)},)")
    observed = {}
    for role in ("tdo", "tdo_en"):
        net = find(args.ports[role])
        if net not in net_names:
            fail(f"port {args.ports[role]} is not driven by a TAP cell")
        observed[role] = net_variable(net)
    code.append(f"    return F, {observed['tdo']}, {observed['tdo_en']}")
    return "\n".join(code) + "\n", constants, sources, net_names, flops, latch_count, boundary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain-count", type=int, required=True)
    parser.add_argument("--pin-faults", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--scan-in", required=True)
    parser.add_argument("--tap", default="tck tms tdi trst_n tdo tdo_en",
                        help="the TAP's clock, mode, data in, reset, data out and data out enable ports")
    parser.add_argument("--idcode", default="0x10F3C001")
    parser.add_argument("--data-bits", type=int, default=122, help="length of the longest data register")
    parser.add_argument("--done", required=True, help="INSTANCE/PIN that takes the memory BIST's done flag")
    parser.add_argument("--acknowledge", required=True, help="INSTANCE/PIN that takes the start acknowledge")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--records", required=True, help="TAP blocks for the pattern file")
    parser.add_argument("--result", required=True, help="grade of every TAP pin fault")
    args = parser.parse_args()
    roles = ["tck", "tms", "tdi", "trst_n", "tdo", "tdo_en"]
    names = args.tap.split()
    if len(names) != len(roles):
        fail(f"--tap names {len(names)} ports, expected {len(roles)}")
    args.ports = dict(zip(roles, names))
    start = time.time()

    cells, netlist, find, instances, drivers, tap_cells, faults, chain_position = build_model(args)
    for role, port in args.ports.items():
        wanted = "output" if role.startswith("tdo") else "input"
        if netlist.directions.get(port) != wanted:
            fail(f"{port} is not an {wanted} port of {netlist.module}")
    width = len(faults) + 1
    everything = (1 << width) - 1
    say(f"{len(tap_cells)} TAP cells, {len(faults)} pin faults, {len(chain_position)} chain flip-flops")
    code, constants, sources, net_names, flops, latch_count, boundary = generate_code(
        args, instances, drivers, find, tap_cells, faults, chain_position, width)
    namespace = {}
    exec(compile(code, "tap_network", "exec"), namespace)
    evaluate = namespace["evaluate"]
    say(f"network of {code.count(chr(10))} lines, {len(flops)} flip-flops, {latch_count} latches and clock gates, "
        f"inputs: " + ", ".join(f"{count} from {kind}" for kind, count in sorted(boundary.items())))
    flop_edges = [instances[name][1].edge for name in flops]

    # Input values
    ONE, ZERO, UNKNOWN = (everything, 0), (0, everything), (0, 0)
    constants_given = {}
    for item in args.constant:
        port, value = item.split("=")
        for bit in port_bits(netlist, port):
            constants_given[bit] = int(value)
    force_bits = [bit for port in netlist.ports if netlist.directions[port] == "input"
                  for bit in port_bits(netlist, port)]
    held = set(args.clock) | {args.scan_enable} | set(constants_given)
    held |= set(port_bits(netlist, args.scan_in))
    force_order = [bit for bit in force_bits if bit not in held]
    inputs = [UNKNOWN] * len(net_names)
    load_nets = collections.defaultdict(list)
    port_nets = collections.defaultdict(list)
    for net, origin in sources.items():
        index = net_names[net]
        if origin[0] == "const":
            inputs[index] = ONE if origin[1] == "1" else ZERO if origin[1] == "0" else UNKNOWN
        elif origin[0] == "load":
            load_nets[origin[1]].append((index, origin[2]))
        elif origin[0] == "port":
            port_nets[origin[1]].append(index)
    def set_port(port, value):
        for index in port_nets.get(port, []):
            inputs[index] = ONE if value == 1 else ZERO if value == 0 else UNKNOWN

    for port, value in constants_given.items():
        set_port(port, value)
    for port in args.clock:
        set_port(port, 0)
    for port in force_order:
        set_port(port, 0)

    state = [UNKNOWN] * len(flops)
    latches = [UNKNOWN] * latch_count
    previous = None

    # Settle the network, clock the flip-flops whose clock pin rose, apply the clears, and settle again
    def step():
        nonlocal previous
        pins, tdo, tdo_en = evaluate(inputs, state, latches, constants)
        updated = False
        if previous is not None:
            for index in range(len(flops)):
                was, now = previous[3 * index], pins[3 * index]
                if flop_edges[index] == "fall":
                    was, now = (was[1], was[0]), (now[1], now[0])
                sure = was[1] & now[0]
                maybe = (everything ^ was[0]) & (everything ^ now[1])
                if not maybe:
                    continue
                data = previous[3 * index + 1]
                old = state[index]
                unsure = maybe & ~sure
                still = everything ^ maybe
                state[index] = ((sure & data[0]) | (still & old[0]) | (unsure & data[0] & old[0]),
                                (sure & data[1]) | (still & old[1]) | (unsure & data[1] & old[1]))
                updated = True
        if updated:
            pins, tdo, tdo_en = evaluate(inputs, state, latches, constants)
        for _ in range(4):
            changed = False
            for index in range(len(flops)):
                keep = pins[3 * index + 2]
                old = state[index]
                new = (old[0] & keep[0], old[1] | keep[1])
                if new != old:
                    state[index] = new
                    changed = True
            if not changed:
                break
            pins, tdo, tdo_en = evaluate(inputs, state, latches, constants)
        else:
            fail("the clears did not settle")
        previous = pins
        return tdo, tdo_en

    # Scan-load phase: the scan constants hold the TAP in reset, and the chains take the block's load
    def load(values):
        set_port(args.scan_enable, 1)
        set_port(args.ports["tdi"], 0)
        for port, value in constants_given.items():
            set_port(port, value)
        for position, nets in load_nets.items():
            value = values[position]
            for index, inverted in nets:
                inputs[index] = (ONE if value ^ inverted else ZERO)
        step()
        set_port(args.scan_enable, 0)
        step()

    # Chain flip-flops that set the done flag and the acknowledge, through buffers and inverters
    def control_flop(reference):
        pattern, _, pin = reference.rpartition("/")
        matches = [name for name in instances if fnmatch.fnmatchcase(name, pattern) and pin in instances[name][2]]
        if len(matches) != 1:
            fail(f"{reference} matches {len(matches)} pins in {args.netlist}, expected one")
        net = find(instances[matches[0]][2][pin][0])
        inverted = 0
        while True:
            driver = drivers.get(net)
            if driver is None or driver[0] != "cell":
                fail(f"{reference} is not driven by a chain flip-flop")
            master, cell, connections = instances[driver[1]]
            if driver[1] in chain_position:
                return chain_position[driver[1]], inverted ^ cell.states[driver[2]]
            kind = cell.single()
            if kind is None:
                fail(f"{reference} is driven through {driver[1]} ({master}), not a buffer or inverter")
            inverted ^= kind == "NOT"
            net = find(connections[cell.inputs[0]][0])

    done_flop, done_inverted = control_flop(args.done)
    acknowledge_flop, acknowledge_inverted = control_flop(args.acknowledge)
    say(f"done from chain {done_flop[0]} bit {done_flop[1]}, acknowledge from chain {acknowledge_flop[0]} "
        f"bit {acknowledge_flop[1]}")

    # Blocks: results seen in both polarities, hidden by a clear done flag, and hidden by a pending start
    schedule = [("random", 1, 0), ("complement", 1, 0), ("random", 0, 0), ("random", 1, 1), ("complement", 1, 0),
                ("random", 0, 1)]
    generator = random.Random(args.seed)
    detected = 0
    detections = [0] * width
    first_block = {}
    records = []
    chain_lengths = collections.Counter(chain for chain, _ in chain_position.values())
    moves = collections.Counter()
    idcode_seen = 0
    values = {}
    for block, (fill, done, acknowledge) in enumerate(schedule, 1):
        if fill == "random":
            values = {position: generator.randrange(2) for position in chain_position.values()}
        else:
            values = {position: 1 - value for position, value in values.items()}
        values[done_flop] = done ^ done_inverted
        values[acknowledge_flop] = acknowledge ^ acknowledge_inverted
        load(values)
        sequence = Sequence(generator)
        block_program(sequence, block, args.data_bits)
        moves.update(sequence.moves)
        tdo_text = []
        tdo_en_text = []
        seen = 0
        tdo_good = []
        for cycle in range(len(sequence.tms)):
            set_port(args.ports["tms"], sequence.tms[cycle])
            set_port(args.ports["tdi"], sequence.tdi[cycle])
            set_port(args.ports["trst_n"], sequence.trst[cycle])
            step()
            set_port(args.ports["tck"], 1)
            step()
            set_port(args.ports["tck"], 0)
            tdo, tdo_en = step()
            for value, text in ((tdo, tdo_text), (tdo_en, tdo_en_text)):
                if value[0] & 1:
                    text.append("1")
                    seen |= value[1] & ~1
                elif value[1] & 1:
                    text.append("0")
                    seen |= value[0] & ~1
                else:
                    text.append("X")
            tdo_good.append(tdo_text[-1])
        new = seen & ~detected
        detected |= seen
        bits = seen
        while bits:
            low = bits & -bits
            position = low.bit_length() - 1
            detections[position] += 1
            if low & new:
                first_block[position] = block
            bits ^= low
        if "".join(tdo_good).find(format(int(args.idcode, 16), "032b")[::-1]) < 0:
            fail(f"block {block}: IDCODE {args.idcode} never shifts out at {args.ports['tdo']}")
        idcode_seen += 1

        # Records of the block
        records.append(f"tap_test {block}")
        for chain in range(args.chain_count):
            text = "".join(str(values[(chain, index)]) for index in range(chain_lengths[chain]))
            records.append(f"load {chain} {text}")
        force_text = "".join("0" for _ in force_order)
        records.append(f"force {force_text}")
        records.append(f"cycles {len(sequence.tms)}")
        records.append("tms " + "".join(map(str, sequence.tms)))
        records.append("tdi " + "".join(map(str, sequence.tdi)))
        records.append("trst_n " + "".join(map(str, sequence.trst)))
        records.append("tdo " + "".join(tdo_text))
        records.append("tdo_en " + "".join(tdo_en_text))
        records.append("end")
        say(f"block {block}: {len(sequence.tms)} cycles, {bin(new).count('1')} new faults detected, "
            f"{bin(detected).count('1')} in all of {len(faults)}")

    # Moves of the controller that no block made
    missing = [(state_name, tms) for state_name in MOVES for tms in (0, 1) if (state_name, tms) not in moves]
    say(f"controller moves taken: {32 - len(missing)} of 32"
        + (", missing " + " ".join(f"{s}/{t}" for s, t in missing) if missing else ""))

    with open(args.records, "w") as out:
        out.write(f"# TAP test written by scripts/atpg/tap_test.py, seed {args.seed}\n")
        out.write("\n".join(records) + "\n")
    with open(args.result, "w") as out:
        out.write("# TAP test grade written by scripts/atpg/tap_test.py\n")
        out.write("# instance pin value detections first_block\n")
        for index, (name, pin, value) in enumerate(faults):
            position = index + 1
            out.write(f"{name} {pin} {value} {detections[position]} {first_block.get(position, '-')}\n")
    total = bin(detected).count("1")
    say(f"{total} of {len(faults)} TAP pin faults detected at {args.ports['tdo']} or {args.ports['tdo_en']} "
        f"by {len(schedule)} blocks, IDCODE read in {idcode_seen}, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
