#!/usr/bin/env python3
"""Net activity to pin activity"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
NET_ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    """Verilog name as the simulator and the timer list it, without escapes"""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def timer_name(name):
    """Instance name as OpenROAD keeps it: brackets and dividers escaped"""
    return re.sub(r"([\[\]/])", r"\\\1", name)


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_netlist(path):
    """Top ports, and every instance's master and pin connections with bus pins split into bits"""
    ports = []
    instances = []
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        names = [plain(n) for n in match.group(4).split(",")]
        for name in names:
            if match.group(2) is None:
                ports.append(name)
            else:
                high, low = int(match.group(2)), int(match.group(3))
                step = 1 if high >= low else -1
                ports += [f"{name}[{bit}]" for bit in range(low, high + step, step)]

    # Gather each statement up to its semicolon, then split the connections.
    statement = ""
    for line in text.splitlines():
        if not statement:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
        statement += line + "\n"
        if not statement.rstrip().endswith(";"):
            continue
        master, name = INSTANCE.match(statement).group(1, 2)
        name = plain(name)
        pins = {}
        for pin, net in CONNECTION.findall(statement):
            if net.startswith("{"):
                bits = [plain(n) for n in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = plain(net)
        instances.append((name, master, pins))
        statement = ""
    return ports, instances


def read_activity(path, scope):
    """Header and the net entries directly under the scope"""
    header = []
    nets = {}
    stack = []
    scope_path = scope.split("/")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                stack.append(re.sub(r"\\(.)", r"\1", line.split()[1]))
            elif line in ("(SAIFILE", "(NET", "(PORT"):
                stack.append(None)
            elif line == ")":
                stack.pop()
            elif line.startswith(("(DURATION", "(TIMESCALE", "(DIVIDER")):
                header.append(line)
            elif [level for level in stack if level] == scope_path:
                match = NET_ENTRY.match(line)
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    nets[name] = tuple(int(v) for v in match.group(2, 3, 4, 5))
    return header, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("activity", help="net activity of the simulator")
    parser.add_argument("output", help="pin activity for the timer")
    parser.add_argument("--scope", default="pucch_det_tb/dut")
    parser.add_argument("--max-missing-pct", type=float, default=0.5)
    args = parser.parse_args()

    print(f"saif_pins: reading {args.netlist}")
    ports, instances = read_netlist(args.netlist)
    print(f"saif_pins: {len(instances)} instances, {len(ports)} ports")
    print(f"saif_pins: reading {args.activity}")
    header, nets = read_activity(args.activity, args.scope)
    print(f"saif_pins: {len(nets)} nets under {args.scope}")
    if not nets or not any(line.startswith("(DURATION") for line in header):
        sys.exit(f"saif_pins: FAIL, no activity under {args.scope}")

    def entry(name, values):
        t0, t1, tx, tc = values
        return f"({saif_name(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))"

    # write ports, then each instance's pins
    missing = []
    pin_count = 0
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )"]
    lines += header
    for level in args.scope.split("/"):
        lines.append(f"(INSTANCE {saif_name(level)}")
    lines.append("(NET")
    for port in ports:
        if port in nets:
            lines.append(entry(port, nets[port]))
        else:
            missing.append(port)
    lines.append(")")
    for name, _, pins in instances:
        known = [(pin, nets[net]) for pin, net in pins.items() if net in nets]
        missing += [f"{name}/{pin}" for pin, net in pins.items() if net not in nets]
        pin_count += len(pins)
        if not known:
            continue
        lines.append(f"(INSTANCE {timer_name(name)}")
        lines.append("(NET")
        lines += [entry(pin, values) for pin, values in known]
        lines.append(")")
        lines.append(")")
    lines += [")"] * (len(args.scope.split("/")) + 1)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    share = 100.0 * len(missing) / max(pin_count + len(ports), 1)
    print(f"saif_pins: {pin_count + len(ports) - len(missing)} pins annotated, "
          f"{len(missing)} without a net in the activity ({share:.2f}%), written to {args.output}")
    if missing:
        print(f"saif_pins: such as {', '.join(missing[:5])}")
    if share > args.max_missing_pct:
        sys.exit(f"saif_pins: FAIL, more than {args.max_missing_pct}% of the pins have no activity")


if __name__ == "__main__":
    main()
