#!/usr/bin/env python3
# Scan cells and chains for the small case

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_model import read_netlist, port_bits  # noqa: E402


def escape(name):
    return name if name.replace("_", "a").isalnum() and not name[0].isdigit() else "\\" + name + " "


SPARE_PINS = {"inv": ("sg13g2_inv_1", ["A"], "Y"), "buf": ("sg13g2_buf_1", ["A"], "X"),
              "nand2": ("sg13g2_nand2_1", ["A", "B"], "Y"), "nor2": ("sg13g2_nor2_1", ["A", "B"], "Y"),
              "a21oi": ("sg13g2_a21oi_1", ["A1", "A2", "B1"], "Y"), "o21ai": ("sg13g2_o21ai_1", ["A1", "A2", "B1"], "Y"),
              "mux2": ("sg13g2_mux2_1", ["A0", "A1", "S"], "X"), "xor2": ("sg13g2_xor2_1", ["A", "B"], "X")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=2)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--off-chain", default=None, help="prefix of the flip-flops that stay off the chains")
    parser.add_argument("--spares", action="store_true", help="add spare gates, tie cells and a spare flip-flop")
    parser.add_argument("--output", required=True, help="scan netlist")
    parser.add_argument("--report", required=True, help="chain report")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist)
    flops = sorted(name for master, name, connections in netlist.instances if master == "sg13g2_dfrbpq_1"
                   and not (args.off_chain and name.startswith(args.off_chain)))
    if len(flops) < 2 * args.chains:
        sys.exit(f"small-case: FAIL only {len(flops)} flip-flops in {args.netlist}")
    if netlist.directions.get(args.scan_enable) != "input":
        sys.exit(f"small-case: FAIL {args.netlist} has no input {args.scan_enable}")

    # Cut the flip-flops, in name order, into chains of nearly equal length
    size = -(-len(flops) // args.chains)
    chains = [flops[start:start + size] for start in range(0, len(flops), size)]
    q_net = {}
    for master, name, connections in netlist.instances:
        if master == "sg13g2_dfrbpq_1":
            q_net[name] = (connections.get("Q") or [None])[0]
            if q_net[name] is None:
                sys.exit(f"small-case: FAIL {name} has no Q net")
    # Spare cells: tie cells, gates with their outputs left open, and a flip-flop at the end of the last chain
    if args.spares:
        for group in ("c00", "c01"):
            netlist.instances.append(("sg13g2_tielo", f"spare_{group}_tielo", {"L_LO": [f"spare_{group}_low"]}))
            netlist.instances.append(("sg13g2_tiehi", f"spare_{group}_tiehi", {"L_HI": [f"spare_{group}_high"]}))
        gates = [(f"spare_c00_{kind}", kind) for kind in SPARE_PINS]
        gates += [("spare_c01_inv_1", "inv"), ("spare_c01_inv_2", "inv"), ("spare_c01_nand2_1", "nand2")]
        for name, kind in gates:
            master, inputs, output = SPARE_PINS[kind]
            tie = "high" if kind in ("nand2", "a21oi", "o21ai") else "low"
            pins = {pin: [f"spare_{name[6:9]}_{tie}"] for pin in inputs}
            # Leave some outputs out of the instance and give the others an empty connection, as both occur
            if kind not in ("inv", "buf"):
                pins[output] = []
            netlist.instances.append((master, name, pins))
        flop = "spare_c00_sdff"
        netlist.instances.append(("sg13g2_sdfrbpq_1", flop, {"CLK": [args.clock], "D": ["spare_c00_low"],
                                                            "RESET_B": ["spare_c00_high"], "Q": ["spare_c00_sdff_q"]}))
        chains[-1].append(flop)
        q_net[flop] = "spare_c00_sdff_q"
        print(f"small-case: {len(gates)} spare gates, 4 spare tie cells and {flop} at the end of chain {len(chains) - 1}",
              flush=True)

    scan_data = {}
    for chain, members in enumerate(chains):
        for index, name in enumerate(members):
            scan_data[name] = f"scan_in[{chain}]" if index == 0 else q_net[members[index - 1]]

    nets = set()
    for master, name, connections in netlist.instances:
        for bits in connections.values():
            nets.update(bit for bit in bits if not bit.startswith("const:"))
    for left, right in netlist.assigns:
        nets.update((left, right))
    port_set = {bit for port in netlist.ports for bit in port_bits(netlist, port)}
    port_set.update(f"scan_in[{chain}]" for chain in range(args.chains))

    def reference(bit):
        if bit.startswith("const:"):
            return "1'b" + bit[6:]
        return escape(bit) if bit not in port_set or "[" not in bit else bit

    with open(args.output, "w") as out:
        out.write(f"// Scan netlist of {netlist.module} written by scripts/atpg/small_case.py\n")
        ports = netlist.ports + ["scan_in", "scan_out"]
        out.write(f"module {netlist.module} ({', '.join(ports)});\n")
        for port in netlist.ports:
            width = netlist.widths.get(port)
            out.write(f"  {netlist.directions[port]} {f'[{width[0]}:{width[1]}] ' if width else ''}{port};\n")
        out.write(f"  input [{args.chains - 1}:0] scan_in;\n  output [{args.chains - 1}:0] scan_out;\n")
        for net in sorted(nets - port_set):
            out.write(f"  wire {escape(net)};\n")
        for master, name, connections in netlist.instances:
            pins = dict(connections)
            if name in scan_data:
                master = "sg13g2_sdfrbpq_1"
                pins["SCD"] = [scan_data[name]]
                pins["SCE"] = [args.scan_enable]
            text = ",\n    ".join(f".{pin}({reference(bits[0]) if len(bits) == 1 else ''})" for pin, bits in pins.items())
            out.write(f"  {master} {escape(name)} (\n    {text});\n")
        for left, right in netlist.assigns:
            out.write(f"  assign {reference(left)} = {reference(right)};\n")
        for chain, members in enumerate(chains):
            out.write(f"  assign scan_out[{chain}] = {reference(q_net[members[-1]])};\n")
        out.write("endmodule\n")

    with open(args.report, "w") as out:
        out.write(f"{'chain':<6} {'index':<6} {'domain':<10} instance\n")
        for chain, members in enumerate(chains):
            for index, name in enumerate(members):
                text = name.replace("[", "\\[").replace("]", "\\]")
                out.write(f"{chain:<6} {index:<6} {args.clock:<10} {text}\n")
    print(f"small-case: {len(flops)} scan flip-flops on {len(chains)} chains of "
          f"{' and '.join(str(len(c)) for c in chains)}, written to {args.output} and {args.report}", flush=True)


if __name__ == "__main__":
    main()
