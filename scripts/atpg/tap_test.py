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


# Netlist, chains and the cells that feed the TAP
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


def generate_code(args, instances, drivers, find, tap_cells, fault_bit, chain_position, width):
    everything = (1 << width) - 1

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
                body.append(f"T[{index}] |= {clock}[1]")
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
    code = ["def evaluate(I, S, L, K, T):"]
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
    latch_names = sorted(latch_of, key=latch_of.get)
    return "\n".join(code) + "\n", constants, sources, net_names, flops, latch_names, boundary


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
    say(f"{len(tap_cells)} TAP cells, {len(faults)} pin faults, {len(chain_position)} chain flip-flops")

    # Ports held through the blocks
    constants_given = {}
    for item in args.constant:
        port, value = item.split("=")
        for bit in port_bits(netlist, port):
            constants_given[bit] = int(value)
    held = set(args.clock) | {args.scan_enable} | set(constants_given) | set(port_bits(netlist, args.scan_in))
    force_order = [bit for port in netlist.ports if netlist.directions[port] == "input"
                   for bit in port_bits(netlist, port) if bit not in held]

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
    blocks = []
    moves = collections.Counter()
    values = {}
    for block, (fill, done, acknowledge) in enumerate(schedule, 1):
        if fill == "random":
            values = {position: generator.randrange(2) for position in chain_position.values()}
        else:
            values = {position: 1 - value for position, value in values.items()}
        values[done_flop] = done ^ done_inverted
        values[acknowledge_flop] = acknowledge ^ acknowledge_inverted
        sequence = Sequence(generator)
        block_program(sequence, block, args.data_bits)
        moves.update(sequence.moves)
        blocks.append((dict(values), sequence))
    missing = [(state_name, tms) for state_name in MOVES for tms in (0, 1) if (state_name, tms) not in moves]
    say(f"controller moves taken: {32 - len(missing)} of 32"
        + (", missing " + " ".join(f"{s}/{t}" for s, t in missing) if missing else ""))

    # Simulate the blocks with one machine a bit: bit 0 is the good machine, each other bit a fault
    def simulate(machines, splits, label):
        width = len(machines) + 1
        everything = (1 << width) - 1
        fault_bit = collections.defaultdict(int)
        for index, key in enumerate(machines):
            fault_bit[key] |= 1 << (index + 1)
        code, constants, sources, net_names, flops, latch_names, boundary = generate_code(
            args, instances, drivers, find, tap_cells, fault_bit, chain_position, width)
        latch_count = len(latch_names)
        namespace = {}
        exec(compile(code, "tap_network", "exec"), namespace)
        evaluate = namespace["evaluate"]
        if label == "grade":
            say(f"network of {code.count(chr(10))} lines, {len(flops)} flip-flops, {latch_count} latches and clock "
                f"gates, inputs: " + ", ".join(f"{count} from {kind}" for kind, count in sorted(boundary.items())))
        flop_edges = [instances[name][1].edge for name in flops]

        # Input values
        ONE, ZERO, UNKNOWN = (everything, 0), (0, everything), (0, 0)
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

        # Power-up state, with the split flip-flops and latches set in their machines
        state = [UNKNOWN] * len(flops)
        latches = [UNKNOWN] * latch_count
        for bit, items in splits.items():
            for kind, name, value in items:
                store, index = (state, flops.index(name)) if kind == "flop" else (latches, latch_names.index(name))
                one, zero = store[index]
                store[index] = (one | (1 << bit), zero) if value else (one, zero | (1 << bit))
        transparent = [0] * latch_count
        clocked = [0] * len(flops)
        previous = None

        # Settle the network, clock the flip-flops whose clock pin rose, apply the clears, and settle again
        def step():
            nonlocal previous
            pins, tdo, tdo_en = evaluate(inputs, state, latches, constants, transparent)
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
                    clocked[index] |= sure
                    data = previous[3 * index + 1]
                    old = state[index]
                    unsure = maybe & ~sure
                    still = everything ^ maybe
                    state[index] = ((sure & data[0]) | (still & old[0]) | (unsure & data[0] & old[0]),
                                    (sure & data[1]) | (still & old[1]) | (unsure & data[1] & old[1]))
                    updated = True
            if updated:
                pins, tdo, tdo_en = evaluate(inputs, state, latches, constants, transparent)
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
                pins, tdo, tdo_en = evaluate(inputs, state, latches, constants, transparent)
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

        seen_blocks = []
        possible = 0
        texts = []
        unreset = None
        for block, (values, sequence) in enumerate(blocks, 1):
            load(values)
            if unreset is None:
                unreset = [name for index, name in enumerate(flops) if not (state[index][0] | state[index][1]) & 1]
            tdo_text = []
            tdo_en_text = []
            seen = 0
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
                        possible |= everything ^ (value[0] | value[1])
                    elif value[1] & 1:
                        text.append("0")
                        seen |= value[0] & ~1
                        possible |= everything ^ (value[0] | value[1])
                    else:
                        text.append("X")
            seen_blocks.append(seen)
            texts.append(("".join(tdo_text), "".join(tdo_en_text)))
            say(f"{label} block {block}: {len(sequence.tms)} cycles, {bin(seen).count('1')} machines differ")
        never = {name: everything ^ clocked[index] for index, name in enumerate(flops)}
        closed = {name: everything ^ transparent[index] for index, name in enumerate(latch_names)}
        return seen_blocks, possible & ~1, texts, unreset, never, closed, flops

    # First pass: every TAP pin fault, the unreset data register at X
    seen_blocks, possible, texts, unreset, never, closed, flops = simulate(faults, {}, "grade")
    for block, (tdo_text, _) in enumerate(texts, 1):
        if tdo_text.find(format(int(args.idcode, 16), "032b")[::-1]) < 0:
            fail(f"block {block}: IDCODE {args.idcode} never shifts out at {args.ports['tdo']}")
    detected = 0
    for seen in seen_blocks:
        detected |= seen
    detections = {}
    first_block = {}
    for index, key in enumerate(faults):
        bit = 1 << (index + 1)
        blocks_seen = [number for number, seen in enumerate(seen_blocks, 1) if seen & bit]
        if blocks_seen:
            detections[key] = len(blocks_seen)
            first_block[key] = blocks_seen[0]
    say(f"{len(detections)} of {len(faults)} TAP pin faults detected with the unreset state at X")

    # Depth of each flip-flop from tdo and tdo_en, through the flip-flops that its output feeds
    flop_set = set(flops)

    def flops_behind(nets):
        found = set()
        stack = list(nets)
        seen_nets = set()
        while stack:
            net = stack.pop()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            driver = drivers.get(net)
            if driver is None or driver[0] != "cell" or driver[1] not in tap_cells:
                continue
            if driver[1] in flop_set:
                found.add(driver[1])
                continue
            connections = instances[driver[1]][2]
            stack.extend(find(connections[pin][0]) for pin in instances[driver[1]][1].inputs
                         if connections.get(pin) and not connections[pin][0].startswith("const:"))
        return found

    feeds = collections.defaultdict(set)
    for name in flops:
        cell, connections = instances[name][1], instances[name][2]
        nets = [find(connections[pin][0]) for pin in cell.inputs
                if pin != cell.clock and connections.get(pin) and not connections[pin][0].startswith("const:")]
        for source in flops_behind(nets):
            feeds[source].add(name)
    observers = flops_behind([find(args.ports["tdo"]), find(args.ports["tdo_en"])])
    depth = {name: 0 for name in observers}
    frontier = list(observers)
    while frontier:
        following = []
        for name in frontier:
            for source in flops:
                if name in feeds[source] and source not in depth:
                    depth[source] = depth[name] + 1
                    following.append(source)
        frontier = following

    # Second pass: a fault seen only as X whose machine never surely clocks an unreset flip-flop is split on that
    # flip-flop's power-up value, the one nearest tdo, and on the power-up value of every clock gate latch that is
    # never surely open in it; it counts as detected only if every part of the split is
    split_of = {}
    for index, key in enumerate(faults):
        bit = 1 << (index + 1)
        if key in detections or not possible & bit:
            continue
        stopped = [name for name in unreset if never[name] & bit and name in depth]
        if stopped:
            items = [("latch", name) for name in sorted(closed) if closed[name] & bit]
            items.append(("flop", min(stopped, key=lambda name: (depth[name], name))))
            split_of[key] = items[-3:]
    split_proved = {}
    if split_of:
        machines = []
        splits = {}
        parts = {}
        for key, items in split_of.items():
            parts[key] = []
            for values in range(1 << len(items)):
                machines.append(key)
                splits[len(machines)] = [(kind, name, values >> place & 1) for place, (kind, name) in enumerate(items)]
                parts[key].append(1 << len(machines))
        split_blocks, _, split_texts, _, _, _, _ = simulate(machines, splits, "split")
        if split_texts != texts:
            fail("the good machine differs between the two passes")
        for key, masks in parts.items():
            firsts = []
            for mask in masks:
                seen_in = [block for block, seen in enumerate(split_blocks, 1) if seen & mask]
                firsts.append(seen_in[0] if seen_in else None)
            if None in firsts:
                continue
            every = [block for block, seen in enumerate(split_blocks, 1) if all(seen & mask for mask in masks)]
            detections[key] = max(1, len(every))
            first_block[key] = max(firsts)
            split_proved[key] = "+".join(name for kind, name in split_of[key])
    say(f"{len(split_of)} faults seen only as X with a stopped unreset flip-flop, {len(split_proved)} detected "
        f"for every power-up value of the flip-flop and clock gate latches split on")

    # Records of the blocks
    records = []
    chain_lengths = collections.Counter(chain for chain, _ in chain_position.values())
    for block, ((values, sequence), (tdo_text, tdo_en_text)) in enumerate(zip(blocks, texts), 1):
        records.append(f"tap_test {block}")
        for chain in range(args.chain_count):
            text = "".join(str(values[(chain, index)]) for index in range(chain_lengths[chain]))
            records.append(f"load {chain} {text}")
        records.append("force " + "0" * len(force_order))
        records.append(f"cycles {len(sequence.tms)}")
        records.append("tms " + "".join(map(str, sequence.tms)))
        records.append("tdi " + "".join(map(str, sequence.tdi)))
        records.append("trst_n " + "".join(map(str, sequence.trst)))
        records.append("tdo " + tdo_text)
        records.append("tdo_en " + tdo_en_text)
        records.append("end")

    with open(args.records, "w") as out:
        out.write(f"# TAP test written by scripts/atpg/tap_test.py, seed {args.seed}\n")
        out.write("\n".join(records) + "\n")
    with open(args.result, "w") as out:
        out.write("# TAP test grade written by scripts/atpg/tap_test.py\n")
        out.write("# instance pin value detections first_block proof\n")
        for key in faults:
            name, pin, value = key
            proof = f"split:{split_proved[key]}" if key in split_proved else "sim" if key in detections else "-"
            out.write(f"{name} {pin} {value} {detections.get(key, 0)} {first_block.get(key, '-')} {proof}\n")
    say(f"{len(detections)} of {len(faults)} TAP pin faults detected at {args.ports['tdo']} or {args.ports['tdo_en']} "
        f"by {len(schedule)} blocks, {len(split_proved)} of them split on power-up values, "
        f"IDCODE read in {len(blocks)}, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
