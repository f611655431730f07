#!/usr/bin/env python3
"""Scan chains of a stitched netlist"""

import argparse
import re
import sys
from pathlib import Path

CHAIN_CLOCKS = ["core_clk"] * 8 + ["cfg_clk"]
PORTS = ["core_clk", "cfg_clk", "scan_en", "scan_in", "scan_out"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
PASS_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_CELL = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
CLOCK_GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SCAN_FLOP_CELL = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def plain(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, text):
        self.ports = {}
        for match in PORT.finditer(text):
            self.ports[match.group(4)] = match.group(1)
        self.cells = {}
        self.drivers = {}
        for match in INSTANCE.finditer(text):
            master, raw_name, body = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
            name = plain(raw_name)
            self.cells[name] = (master, raw_name, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.drivers[net] = (name, pin)

    # Walk back from a net through buffers and inverters to the flop or
    # port that drives it, counting the inverters on the way.
    def source(self, net):
        inverters = 0
        for _ in range(64):
            if self.ports.get(net.split("[")[0]) == "input":
                return ("port", net, inverters)
            if net not in self.drivers:
                return ("none", net, inverters)
            name, pin = self.drivers[net]
            master = self.cells[name][0]
            if SCAN_FLOP_CELL.match(master) and pin == "QN":
                return ("flop", name, inverters)
            if PASS_CELL.match(master) or INVERTER_CELL.match(master):
                inverters += 1 if INVERTER_CELL.match(master) else 0
                net = self.cells[name][2].get("A", "")
                continue
            return ("cell", f"{name} ({master})", inverters)
        return ("loop", net, inverters)

    # Follow a clock pin back through the tree and its clock gates.
    def clock_of(self, net):
        for _ in range(64):
            if self.ports.get(net) == "input":
                return net
            if net not in self.drivers:
                return None
            name, _ = self.drivers[net]
            master, _, pins = self.cells[name]
            if CLOCK_GATE_CELL.match(master):
                net = pins.get("CLK", "")
            elif PASS_CELL.match(master) or INVERTER_CELL.match(master):
                net = pins.get("A", "")
            else:
                return None
        return None


def read_report(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[0].isdigit():
            sys.exit(f"chains: {path}:{number} is not 'CHAIN FLOP'")
        chains.setdefault(int(fields[0]), []).append(plain(fields[1]))
    return [chains[index] for index in sorted(chains)]


def hier_name(raw_name):
    return f"{raw_name} " if raw_name.startswith("\\") else raw_name


def write_bench(path, netlist, chains, link_inverters):
    longest = max(len(chain) for chain in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(chain)) for chain in chains) + "};",
    ]

    # Flop i holds the bit shifted in i edges ago, inverted once by each
    # flop up to and including itself and once by each inverter on the way.
    flop_parity = []
    out_parity = []
    for chain, inverters in zip(chains, link_inverters):
        parity = 0
        bits = 0
        for index in range(len(chain)):
            parity ^= (1 + inverters[index]) & 1
            bits |= parity << index
        flop_parity.append(bits)
        out_parity.append(parity ^ (inverters[-1] & 1))
    lines.append("localparam bit [LONGEST-1:0] FLOP_INVERT [CHAINS] = '{"
                 + ", ".join(f"{longest}'h{bits:x}" for bits in flop_parity) + "};")
    lines.append("localparam bit OUT_INVERT [CHAINS] = '{"
                 + ", ".join(str(bit) for bit in out_parity) + "};")
    lines.append("")
    lines.append("logic [LONGEST-1:0] state [CHAINS];")
    lines.append("")
    lines.append("task automatic sample_chains();")
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain):
            lines.append(f"  state[{index}][{position}] = dut.{hier_name(netlist.cells[name][1])}.QN;")
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


def break_chain(text, netlist, chain):
    # Reconnect the middle flop's scan input to the flop two places ahead,
    # which leaves one flop out of the chain.
    middle = len(chain) // 2
    victim = netlist.cells[chain[middle]][1]
    donor = netlist.cells[chain[middle - 2]][1]
    donor_start = text.index(f" {donor} ")
    donor_block = text[donor_start:text.index(";", donor_start)]
    new_net = re.search(r"\.QN\(\s*(\\\S+ |[^()\s]+)\s*\)", donor_block).group(1)
    start = text.index(f" {victim} ")
    end = text.index(";", start)
    block = re.sub(r"\.SI\(\s*(\\\S+ |[^()\s]+)\s*\)", lambda match: f".SI({new_net})", text[start:end], count=1)
    print(f"chains: flop {middle} ({chain[middle]}) now takes its scan input from flop {middle - 2} ({chain[middle - 2]})")
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("report", type=Path)
    parser.add_argument("--bench", type=Path, help="include file for the testbench")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN")
    parser.add_argument("--broken", type=Path, help="where the broken copy goes")
    args = parser.parse_args()

    for path in (args.netlist, args.report):
        if not path.is_file():
            sys.exit(f"chains: {path} is missing")

    # read both
    text = args.netlist.read_text()
    netlist = Netlist(text)
    chains = read_report(args.report)
    flops = sum(1 for cell in netlist.cells.values() if SCAN_FLOP_CELL.match(cell[0]))
    print(f"chains: {len(netlist.cells)} cells, {flops} scan flops in {args.netlist}")
    print(f"chains: {len(chains)} chains, {sum(len(chain) for chain in chains)} flops in {args.report}")

    if args.break_chain is not None:
        text = break_chain(text, netlist, chains[args.break_chain])
        args.broken.write_text(text)
        print(f"chains: broken copy of chain {args.break_chain} in {args.broken}")
        return

    faults = []
    missing = [port for port in PORTS if port not in netlist.ports]
    if missing:
        faults.append(f"the netlist has no port {', '.join(missing)}")
    if len(chains) != len(CHAIN_CLOCKS):
        faults.append(f"the report has {len(chains)} chains, the design has {len(CHAIN_CLOCKS)}")
    listed = [name for chain in chains for name in chain]
    if len(set(listed)) != len(listed):
        faults.append(f"the report lists {len(listed) - len(set(listed))} flops more than once")
    if len(listed) != flops:
        faults.append(f"the report lists {len(listed)} flops, the netlist has {flops} scan flops")
    if faults:
        for fault in faults:
            print(f"chains: FAIL, {fault}")
        sys.exit(1)

    # Check each link of the report against the netlist and count its
    # inverters. The last entry of a chain is the link to its scan output.
    link_inverters = []
    for index, chain in enumerate(chains):
        inverters = []
        previous = ("port", f"scan_in[{index}]")
        for position, name in enumerate(chain + [None]):
            if name is None:
                kind, source, count = netlist.source(f"scan_out[{index}]")
                where = f"scan_out[{index}]"
            else:
                if name not in netlist.cells or not SCAN_FLOP_CELL.match(netlist.cells[name][0]):
                    faults.append(f"chain {index}: flop {position} ({name}) is not a scan flop of the netlist")
                    inverters.append(0)
                    previous = ("flop", name)
                    continue
                kind, source, count = netlist.source(netlist.cells[name][2].get("SI", ""))
                where = f"flop {position} ({name})"
                clock = netlist.clock_of(netlist.cells[name][2].get("CLK", ""))
                if clock != CHAIN_CLOCKS[index]:
                    faults.append(f"chain {index}: {where} is clocked from {clock}, not {CHAIN_CLOCKS[index]}")
            if (kind, source) != previous:
                faults.append(f"chain {index}: {where} is fed from {kind} {source}, "
                              f"the report has {previous[0]} {previous[1]}")
            inverters.append(count)
            previous = ("flop", name)
        link_inverters.append(inverters)
        print(f"chains: chain {index} on {CHAIN_CLOCKS[index]}, {len(chain)} flops, "
              f"{sum(inverters)} inverters between them")

    for fault in faults[:20]:
        print(f"chains: FAIL, {fault}")
    if len(faults) > 20:
        print(f"chains: FAIL, {len(faults) - 20} more faults")

    if args.bench and all(name in netlist.cells for name in listed):
        write_bench(args.bench, netlist, chains, link_inverters)
        print(f"chains: testbench include in {args.bench}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
