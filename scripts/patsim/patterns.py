# Scan pattern file, chain report and bench inputs

import hashlib
import re

FORMAT_NAME = "galley_frc-scan-patterns"
VERSIONS = (1, 2)
FORMAT = f"{FORMAT_NAME} 1"
TAP_ROLES = ("tck", "tms", "tdi", "trst_n", "tdo", "tdo_en")
TAP_DRIVEN = ("tms", "tdi", "trst_n")
TAP_EXPECTED = ("tdo", "tdo_en")


class PatternError(Exception):
    pass


class Header:
    def __init__(self):
        self.design = None
        self.netlist = None
        self.netlist_sha256 = None
        self.period_ns = None
        self.clocks = []
        self.scan_enable = None
        self.constants = {}
        self.chain_count = None
        self.chains = {}
        self.inputs = []
        self.outputs = []
        self.version = None
        self.tap = None

    def lengths(self):
        return [self.chains[c][0] for c in range(len(self.chains))]


class Pattern:
    def __init__(self, number, chain_test, line):
        self.number = number
        self.chain_test = chain_test
        self.line = line
        self.loads = {}
        self.unloads = {}
        self.force = None
        self.measure = None
        self.captured = False
        self.tap = False


class TapBlock:
    def __init__(self, number, line):
        self.number = number
        self.line = line
        self.chain_test = False
        self.tap = True
        self.loads = {}
        self.force = None
        self.cycles = None
        self.signals = {}


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Read the chain report into chain -> list of flip-flop instances by index
def read_chain_report(path):
    chains = {}
    latches = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["chain", "index", "domain", "instance"]:
        raise PatternError(f"{path}: no header line 'chain index domain instance'")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[0].isdigit():
            raise PatternError(f"{path}:{number}: unparsed line '{line}'")
        chain, index, domain, instance = int(fields[0]), fields[1], fields[2], unescape(fields[3])
        if index == "-" and domain == "lockup":
            latches.setdefault(chain, []).append(instance)
            continue
        if not index.isdigit():
            raise PatternError(f"{path}:{number}: unparsed line '{line}'")
        members = chains.setdefault(chain, [])
        if int(index) != len(members):
            raise PatternError(f"{path}:{number}: chain {chain} index {index} out of order")
        members.append(instance)
    if not chains:
        raise PatternError(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise PatternError(f"{path}: chains are not numbered from 0 without gaps")
    return chains, latches


# Read the top module's ports: name -> (direction, msb, lsb) or (direction, None, None)
def read_netlist_ports(path, top):
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;")
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
                    inside = True
                continue
            match = declaration.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                if direction == "inout":
                    raise PatternError(f"{path}: inout port {name} is not supported")
                ports[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
            elif re.match(r"^\s*(wire|assign|endmodule)\b", line) or re.match(r"^\s*[A-Za-z_\\]\S*\s+\S+\s*\(", line):
                break
    if not inside:
        raise PatternError(f"{path}: no module {top}")
    if not ports:
        raise PatternError(f"{path}: module {top} declares no ports")
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = direction
        else:
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{bit}]"] = direction
    return bits


def read(path):
    # Read the header, then yield the header, each pattern and each TAP block in turn
    with open(path) as handle:
        numbered = ((number, line.rstrip("\n")) for number, line in enumerate(handle, start=1))
        records = ((number, line.split()) for number, line in numbered if line.strip() and not line.lstrip().startswith("#"))
        header = Header()
        pattern = None
        block = None
        expected_number = 0
        expected_block = 1

        def problem(number, text):
            return PatternError(f"{path}:{number}: {text}")

        for number, fields in records:
            keyword = fields[0]
            if header.version is None:
                if (len(fields) != 3 or fields[:2] != ["format", FORMAT_NAME] or not fields[2].isdigit()
                        or int(fields[2]) not in VERSIONS):
                    raise problem(number, f"the first record must be 'format {FORMAT_NAME} V' with V one of "
                                          f"{', '.join(str(v) for v in VERSIONS)}")
                header.version = int(fields[2])
                continue

            # Header records
            if pattern is None and block is None and expected_number == 0 and keyword not in ("pattern", "tap_test"):
                if keyword == "chain" and (header.chain_count is None or len(header.chains) >= header.chain_count):
                    raise problem(number, "a chain record before 'chains' or beyond its count")
                if keyword == "design" and len(fields) == 2:
                    header.design = fields[1]
                elif keyword == "netlist" and len(fields) == 3 and re.fullmatch(r"[0-9a-f]{64}", fields[2]):
                    header.netlist, header.netlist_sha256 = fields[1], fields[2]
                elif keyword == "period_ns" and len(fields) == 2 and re.fullmatch(r"\d+(\.\d+)?", fields[1]):
                    header.period_ns = float(fields[1])
                elif keyword == "clocks" and len(fields) >= 2:
                    header.clocks = fields[1:]
                elif keyword == "scan_enable" and len(fields) == 2:
                    header.scan_enable = fields[1]
                elif keyword == "constant" and len(fields) == 3 and fields[2] in ("0", "1"):
                    if fields[1] in header.constants:
                        raise problem(number, f"constant {fields[1]} given twice")
                    header.constants[fields[1]] = int(fields[2])
                elif keyword == "chains" and len(fields) == 2 and fields[1].isdigit():
                    header.chain_count = int(fields[1])
                elif keyword == "chain" and len(fields) == 5 and fields[1].isdigit() and fields[2].isdigit():
                    chain = int(fields[1])
                    if chain in header.chains:
                        raise problem(number, f"chain {chain} given twice")
                    header.chains[chain] = (int(fields[2]), fields[3], fields[4])
                elif keyword in ("inputs", "outputs") and len(fields) >= 2 and fields[1].isdigit():
                    names = fields[2:]
                    if len(names) != int(fields[1]):
                        raise problem(number, f"'{keyword}' counts {fields[1]} but lists {len(names)}")
                    if len(set(names)) != len(names):
                        raise problem(number, f"'{keyword}' lists a bit twice")
                    setattr(header, keyword, names)
                elif keyword == "tap" and len(fields) == len(TAP_ROLES) + 1:
                    if header.version < 2:
                        raise problem(number, f"'tap' needs format version 2, the file is version {header.version}")
                    if header.tap is not None:
                        raise problem(number, "'tap' given twice")
                    if len(set(fields[1:])) != len(TAP_ROLES):
                        raise problem(number, "'tap' names a port twice")
                    header.tap = dict(zip(TAP_ROLES, fields[1:]))
                else:
                    raise problem(number, f"unparsed header record '{' '.join(fields)[:80]}'")
                continue

            # Pattern and TAP block starts
            if keyword in ("pattern", "tap_test"):
                current = pattern or block
                if current is not None:
                    name = f"pattern {current.number}" if pattern else f"TAP block {current.number}"
                    raise problem(number, f"'{' '.join(fields)[:40]}' starts before 'end' of {name}")
                if expected_number == 0 and keyword == "pattern":
                    check_header(header, path)
                    yield header
            if keyword == "pattern":
                if expected_block > 1:
                    raise problem(number, "scan pattern after the TAP blocks")
                if len(fields) not in (2, 3) or not fields[1].isdigit() or (len(fields) == 3 and fields[2] != "chain_test"):
                    raise problem(number, f"unparsed record '{' '.join(fields)}'")
                if int(fields[1]) != expected_number:
                    raise problem(number, f"pattern {fields[1]} where pattern {expected_number} was due")
                pattern = Pattern(int(fields[1]), len(fields) == 3, number)
                if pattern.number == 0 and not pattern.chain_test:
                    raise problem(number, "pattern 0 must be the chain test")
                expected_number += 1
                continue
            if keyword == "tap_test":
                if header.version < 2:
                    raise problem(number, f"'tap_test' needs format version 2, the file is version {header.version}")
                if expected_number == 0:
                    raise problem(number, "'tap_test' before the scan patterns")
                if len(fields) != 2 or not fields[1].isdigit():
                    raise problem(number, f"unparsed record '{' '.join(fields)}'")
                if int(fields[1]) != expected_block:
                    raise problem(number, f"TAP block {fields[1]} where TAP block {expected_block} was due")
                block = TapBlock(int(fields[1]), number)
                expected_block += 1
                continue
            if block is not None:
                if tap_record(header, block, fields, lambda text: problem(number, text)):
                    yield block
                    block = None
                continue

            # Pattern records
            if pattern is None:
                raise problem(number, f"record '{keyword}' outside a pattern")
            if keyword in ("load", "unload") and len(fields) == 3 and fields[1].isdigit():
                chain = int(fields[1])
                if chain not in header.chains:
                    raise problem(number, f"{keyword} of chain {chain}, which the header does not give")
                text = fields[2]
                length = header.chains[chain][0]
                if len(text) != length:
                    raise problem(number, f"{keyword} {chain} has {len(text)} characters, the chain has {length} flip-flops")
                allowed = "01" if keyword == "load" else "01X"
                if text.strip(allowed):
                    raise problem(number, f"{keyword} {chain} holds a character other than {'/'.join(allowed)}")
                table = pattern.loads if keyword == "load" else pattern.unloads
                if chain in table:
                    raise problem(number, f"{keyword} {chain} given twice in pattern {pattern.number}")
                if keyword == "load" and (pattern.unloads or pattern.force is not None):
                    raise problem(number, f"load {chain} after the capture records of pattern {pattern.number}")
                if keyword == "unload" and not pattern.chain_test and not pattern.captured:
                    raise problem(number, f"unload {chain} before 'capture' in pattern {pattern.number}")
                table[chain] = text
            elif keyword in ("force", "measure") and len(fields) in (1, 2):
                if pattern.chain_test:
                    raise problem(number, f"'{keyword}' in the chain test")
                text = fields[1] if len(fields) == 2 else ""
                size = len(header.inputs) if keyword == "force" else len(header.outputs)
                if len(text) != size:
                    raise problem(number, f"{keyword} has {len(text)} characters for {size} bits")
                if text.strip("01" if keyword == "force" else "01X"):
                    raise problem(number, f"{keyword} holds an unexpected character")
                if getattr(pattern, keyword) is not None or pattern.captured:
                    raise problem(number, f"'{keyword}' out of order in pattern {pattern.number}")
                if keyword == "measure" and pattern.force is None:
                    raise problem(number, f"'measure' before 'force' in pattern {pattern.number}")
                setattr(pattern, keyword, text)
            elif keyword == "capture" and len(fields) == 1:
                if pattern.chain_test:
                    raise problem(number, "'capture' in the chain test")
                if pattern.force is None or pattern.measure is None or pattern.captured:
                    raise problem(number, f"'capture' without 'force' and 'measure' in pattern {pattern.number}")
                pattern.captured = True
            elif keyword == "end" and len(fields) == 1:
                missing = [c for c in header.chains if c not in pattern.loads or c not in pattern.unloads]
                if missing:
                    raise problem(number, f"pattern {pattern.number} lacks the load or unload of chain {missing[0]}")
                if not pattern.chain_test and not pattern.captured:
                    raise problem(number, f"pattern {pattern.number} has no capture")
                if pattern.chain_test:
                    for chain in header.chains:
                        if any(u != "X" and u != l for l, u in zip(pattern.loads[chain], pattern.unloads[chain])):
                            raise problem(number, f"chain test unload {chain} differs from its load")
                yield pattern
                pattern = None
            else:
                raise problem(number, f"unparsed record '{' '.join(fields)[:80]}'")
        if header.version is None:
            raise PatternError(f"{path}: no format record")
        if pattern is not None:
            raise PatternError(f"{path}: ends inside pattern {pattern.number}")
        if block is not None:
            raise PatternError(f"{path}: ends inside TAP block {block.number}")
        if expected_number == 0:
            raise PatternError(f"{path}: no patterns")


# Take one record of a TAP block, returning True at its end
def tap_record(header, block, fields, problem):
    keyword = fields[0]
    name = f"TAP block {block.number}"
    if keyword == "load" and len(fields) == 3 and fields[1].isdigit():
        chain = int(fields[1])
        if chain not in header.chains:
            raise problem(f"load of chain {chain}, which the header does not give")
        length = header.chains[chain][0]
        if len(fields[2]) != length:
            raise problem(f"load {chain} has {len(fields[2])} characters, the chain has {length} flip-flops")
        if fields[2].strip("01"):
            raise problem(f"load {chain} holds a character other than 0/1")
        if chain in block.loads:
            raise problem(f"load {chain} given twice in {name}")
        if block.force is not None:
            raise problem(f"load {chain} after 'force' in {name}")
        block.loads[chain] = fields[2]
    elif keyword == "force" and len(fields) in (1, 2):
        text = fields[1] if len(fields) == 2 else ""
        if len(text) != len(header.inputs):
            raise problem(f"force has {len(text)} characters for {len(header.inputs)} bits")
        if text.strip("01"):
            raise problem("force holds an unexpected character")
        if block.force is not None:
            raise problem(f"'force' given twice in {name}")
        block.force = text
    elif keyword == "cycles" and len(fields) == 2 and fields[1].isdigit():
        if block.force is None or block.cycles is not None:
            raise problem(f"'cycles' out of order in {name}")
        if int(fields[1]) == 0:
            raise problem(f"{name} has no cycles")
        block.cycles = int(fields[1])
    elif keyword in TAP_DRIVEN + TAP_EXPECTED and len(fields) == 2:
        if block.cycles is None:
            raise problem(f"'{keyword}' before 'cycles' in {name}")
        if keyword in block.signals:
            raise problem(f"'{keyword}' given twice in {name}")
        if len(fields[1]) != block.cycles:
            raise problem(f"{keyword} has {len(fields[1])} characters for {block.cycles} cycles")
        allowed = "01" if keyword in TAP_DRIVEN else "01X"
        if fields[1].strip(allowed):
            raise problem(f"{keyword} holds a character other than {'/'.join(allowed)}")
        block.signals[keyword] = fields[1]
    elif keyword == "end" and len(fields) == 1:
        missing = [f"load {c}" for c in header.chains if c not in block.loads]
        missing += [k for k in ("force", "cycles") if getattr(block, k) is None]
        missing += [k for k in TAP_DRIVEN + TAP_EXPECTED if k not in block.signals]
        if missing:
            raise problem(f"{name} lacks {', '.join(missing[:4])}")
        return True
    else:
        raise problem(f"unparsed record '{' '.join(fields)[:80]}' in {name}")
    return False


def check_header(header, path):
    for field in ("design", "netlist", "period_ns", "scan_enable"):
        if getattr(header, field) is None:
            raise PatternError(f"{path}: no '{field}' record")
    if not header.clocks:
        raise PatternError(f"{path}: no 'clocks' record")
    if header.chain_count is None:
        raise PatternError(f"{path}: no 'chains' record")
    if sorted(header.chains) != list(range(header.chain_count)):
        raise PatternError(f"{path}: 'chains {header.chain_count}' but chain records for {sorted(header.chains)}")
    if header.version >= 2 and header.tap is None:
        raise PatternError(f"{path}: no 'tap' record, which format version {header.version} requires")


# Check the header against the netlist and the chain report
def check_design(header, netlist, top, report, skip_hash=False):
    notes = []
    if header.design != top:
        raise PatternError(f"pattern file is for design {header.design}, the netlist's top is {top}")
    if not skip_hash:
        digest = sha256(netlist)
        if digest != header.netlist_sha256:
            raise PatternError(f"netlist {netlist} has sha256 {digest}, the pattern file was made for {header.netlist_sha256}")
        notes.append(f"netlist sha256 {digest} matches the pattern file")
    bits = port_bits(read_netlist_ports(netlist, top))
    chains, _ = read_chain_report(report)
    if len(chains) != len(header.chains):
        raise PatternError(f"pattern file has {len(header.chains)} chains, {report} has {len(chains)}")
    for chain, (length, scan_in, scan_out) in header.chains.items():
        if length != len(chains[chain]):
            raise PatternError(f"chain {chain} has length {length} in the pattern file, {len(chains[chain])} in {report}")
        if bits.get(scan_in) != "input" or bits.get(scan_out) != "output":
            raise PatternError(f"chain {chain}: {scan_in} or {scan_out} is not a port of the right direction")

    # Every input bit must have a source, every named bit must exist
    sources = {}
    for name in header.clocks + [header.scan_enable] + list(header.constants) + header.inputs:
        if bits.get(name) != "input":
            raise PatternError(f"{name} is not an input port bit of {top}")
        if name in sources:
            raise PatternError(f"input {name} is named twice in the header")
        sources[name] = True
    for _, scan_in, scan_out in header.chains.values():
        if scan_in in sources:
            raise PatternError(f"scan input {scan_in} is named twice in the header")
        sources[scan_in] = True
    for name in header.outputs:
        if bits.get(name) != "output":
            raise PatternError(f"{name} is not an output port bit of {top}")
    scan_outputs = {scan_out for _, _, scan_out in header.chains.values()}
    if scan_outputs & set(header.outputs):
        raise PatternError("a scan output is listed among the strobed outputs")

    # The bench drives the TAP's inputs during a TAP block, so none of them may be a clock, scan enable or scan input
    if header.tap:
        scan_inputs = {scan_in for _, scan_in, _ in header.chains.values()}
        for role, name in header.tap.items():
            wanted = "output" if role in TAP_EXPECTED else "input"
            if bits.get(name) != wanted:
                raise PatternError(f"TAP {role} {name} is not an {wanted} port bit of {top}")
            if name in header.clocks or name == header.scan_enable or name in scan_inputs or name in scan_outputs:
                raise PatternError(f"TAP {role} {name} is also a clock, the scan enable or a scan port")
    unknown = sorted(name for name, direction in bits.items() if direction == "input" and name not in sources)
    unobserved = sorted(name for name, direction in bits.items()
                        if direction == "output" and name not in header.outputs and name not in scan_outputs)
    return notes, unknown, unobserved, chains


def write_harness(path, header, netlist, top, unknown):
    ports = read_netlist_ports(netlist, top)
    lines = ["// Bench wiring, written by scripts/patsim/patterns.py", ""]
    for name, (direction, msb, lsb) in ports.items():
        size = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  wire{size} {name};")
    lines.append("")
    sources = {}
    for clock in header.clocks:
        sources[clock] = "tester_clk"
    sources[header.scan_enable] = "scan_enable"
    for name, value in header.constants.items():
        sources[name] = f"1'b{value}"
    for chain in range(len(header.chains)):
        sources[header.chains[chain][1]] = f"scan_data[{chain}]"
    for bit, name in enumerate(header.inputs):
        sources[name] = f"force_bits[{bit}]"

    # Inputs that the pattern file leaves open are unknown, so that any compare that depends on them fails
    for name in unknown:
        sources[name] = "1'bx"

    # Hand the TAP's inputs to the bench while a TAP block runs
    if header.tap:
        for role in ("tck", "tms", "tdi", "trst_n"):
            name = header.tap[role]
            sources[name] = f"tap_active ? tap_{role} : {sources[name]}"
    for name, source in sources.items():
        lines.append(f"  assign {name} = {source};")
    for chain in range(len(header.chains)):
        lines.append(f"  assign scan_result[{chain}] = {header.chains[chain][2]};")
    for bit, name in enumerate(header.outputs):
        lines.append(f"  assign strobe[{bit}] = {name};")
    if header.tap:
        lines.append("  localparam TAP_WIRED = 1;")
        lines.append(f"  assign tap_result = {{{header.tap['tdo_en']}, {header.tap['tdo']}}};")
    else:
        lines.append("  localparam TAP_WIRED = 0;")
        lines.append("  assign tap_result = 2'b00;")
    lines.append("")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines.append(f"  {top} dut (\n    {connections});")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def vector(text, care=False):
    value = 0
    for bit, character in enumerate(text):
        if (character != "X") if care else (character == "1"):
            value |= 1 << bit
    return format(value, "x")


# Write the bench's stimulus: the shift phases and captures of the chosen patterns, then the chosen TAP blocks
def write_stimulus(handle, header, patterns):
    lengths = header.lengths()
    shifts = max(lengths)
    chains = len(lengths)
    handle.write(f"4 {chains} {shifts}\n")
    for chain, length in enumerate(lengths):
        handle.write(f"5 {chain} {length}\n")
    previous = None
    count = 0

    def shift_phase(loading, unloading):
        loaded = loading.number if loading and not loading.tap else -1
        handle.write(f"1 {loaded} {unloading.number if unloading else -1}\n")
        for cycle in range(shifts):
            data = expect = care = 0
            for chain, length in enumerate(lengths):
                index = shifts - 1 - cycle
                if loading and index < length and loading.loads[chain][index] == "1":
                    data |= 1 << chain
                out_index = length - 1 - cycle
                if unloading and out_index >= 0:
                    character = unloading.unloads[chain][out_index]
                    if character != "X":
                        care |= 1 << chain
                        if character == "1":
                            expect |= 1 << chain
            handle.write(f"2 {data:x} {expect:x} {care:x}\n")

    # A TAP block has no unload, so the load after it compares nothing
    for pattern in patterns:
        shift_phase(pattern, previous if previous and not previous.tap else None)
        if pattern.tap:
            signals = pattern.signals
            handle.write(f"6 {pattern.number} {pattern.cycles} {vector(pattern.force)}\n")
            for cycle in range(pattern.cycles):
                drive = sum(int(signals[name][cycle]) << bit for bit, name in enumerate(TAP_DRIVEN))
                expect = sum((signals[name][cycle] == "1") << bit for bit, name in enumerate(TAP_EXPECTED))
                care = sum((signals[name][cycle] != "X") << bit for bit, name in enumerate(TAP_EXPECTED))
                handle.write(f"7 {drive:x} {expect:x} {care:x}\n")
        elif not pattern.chain_test:
            handle.write(f"3 {vector(pattern.force) if pattern.force else '0'} "
                         f"{vector(pattern.measure) if pattern.measure else '0'} "
                         f"{vector(pattern.measure, care=True) if pattern.measure else '0'}\n")
        previous = pattern
        count += 1
    if previous is not None and not previous.tap:
        shift_phase(None, previous)
    handle.write("0\n")
    return count


# Bench cycles of a stimulus
def stimulus_cycles(header, records):
    shifts = max(header.lengths())
    total = sum(shifts + (r.cycles if r.tap else 0 if r.chain_test else 1) for r in records)
    return total + (shifts if records and not records[-1].tap else 0)
