#!/usr/bin/env python3
"""Liberty views against flat timing at the ports"""

import argparse
import re
import sys
from pathlib import Path

# Commands of the mode's SDC that the comparison leaves out: the view is
# written without input drivers, and the uncertainty is set to 0 on both sides.
LEFT_OUT = {"current_design", "set_clock_uncertainty", "set_propagated_clock", "set_driving_cell"}
EXCEPTIONS = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing"}
CHECKS = (("input", "max", "setup"), ("input", "min", "hold"),
          ("output", "max", "clock to output, late"), ("output", "min", "clock to output, early"))


def fail(message):
    print(f"view_timing: {message}", file=sys.stderr)
    sys.exit(1)


def sdc_commands(path):
    """Yield each command of an SDC file with its continuation lines joined."""
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def write_constraints(args):
    """Port constraints of the mode, with every input and output delay at 0 on its clock."""
    clocks = []
    derates = []
    ports = []
    delays = set()
    for command in sdc_commands(args.mode_sdc):
        word = command.split()[0]
        if word == "create_clock":
            clocks.append(command)
        elif word in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", command)
            port = re.search(r"\[get_ports \{(\S+)\}\]$", command)
            if not clock or not port:
                fail(f"unread delay: {command[:120]}")
            delays.add((word, port.group(1), clock.group(1)))
        elif word in ("set_load", "set_case_analysis"):
            if not re.search(r"\[get_ports \{\S+\}\]$", command):
                fail(f"{word} on something other than a port: {command[:120]}")
            ports.append(command)
        elif word == "set_timing_derate":
            # The view's delay arcs carry no derate, so the chip's derates
            # apply to them as to any cell. Derates on cells inside the block
            # are already in its arcs.
            if "[get_" not in command:
                derates.append(command)
        elif word in LEFT_OUT:
            continue
        elif word in EXCEPTIONS:
            if "get_ports" in command:
                fail(f"a path exception names a port, which the comparison does not follow: {command[:120]}")
        else:
            fail(f"unread command: {command[:120]}")
    if not clocks or not delays:
        fail(f"{args.mode_sdc} has no clocks or no port delays")

    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    (out / "view.sdc").write_text("\n".join(clocks + derates) + "\n")
    lines = ports + [f"{word} 0 -clock [get_clocks {{{clock}}}] -add_delay [get_ports {{{port}}}]"
                     for word, port, clock in sorted(delays)]
    (out / "ports.sdc").write_text("\n".join(lines) + "\n")
    print(f"view_timing: {len(clocks)} clocks, {len(derates)} derates and {len(delays)} port delays in {out}")


def liberty_pins(path):
    """Return the cell's name and the direction of each of its pins."""
    text = Path(path).read_text()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.MULTILINE)
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text, re.MULTILINE):
        pins[match.group(1)] = match.group(2)
    if not pins:
        fail(f"{path} has no pins with a direction")
    return cells[0], pins


def write_wrapper(args):
    """A top module with the view's cell alone, its ports named as the cell's pins."""
    cell, pins = liberty_pins(args.lib)
    ports = {}
    for pin, direction in pins.items():
        name, index = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", pin).groups()
        entry = ports.setdefault(name, [direction, []])
        if entry[0] != direction:
            fail(f"bus {name} mixes directions")
        if index is not None:
            entry[1].append(int(index))
    lines = [f"module {args.top} ({', '.join(sorted(ports))});"]
    for name, (direction, bits) in sorted(ports.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in sorted(ports))
    lines.append(f"  {cell} block ({connections});")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"view_timing: wrapper of {cell} with {len(pins)} pins in {args.out}")


def read_report(path):
    """Return {(port, check): slack or None} and the direction of each port."""
    slacks = {}
    directions = {}
    if not Path(path).is_file():
        fail(f"{path} is missing")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output") or fields[2] not in ("max", "min"):
            fail(f"{path}:{number}: unread line: {line}")
        port, direction, check, slack = fields
        directions[port] = direction
        try:
            slacks[(port, check)] = None if slack == "none" else float(slack)
        except ValueError:
            fail(f"{path}:{number}: unread slack: {slack}")
    if not slacks:
        fail(f"{path} is empty")
    return slacks, directions


def port_clocks(out_dir):
    periods = {}
    for command in sdc_commands(Path(out_dir) / "view.sdc"):
        match = re.search(r"-name (\S+) -period (\S+)", command)
        if match:
            periods[match.group(1)] = float(match.group(2))
    clocks = {}
    for command in sdc_commands(Path(out_dir) / "ports.sdc"):
        match = re.search(r"get_clocks \{(\S+)\}.*get_ports \{(\S+)\}", command)
        if match:
            clocks.setdefault(match.group(2), set()).add(periods[match.group(1)])
    return clocks


def arc(direction, check, slack, period):
    """The arc that a slack stands for, with port delays and uncertainty at 0."""
    if direction == "input":
        return period - slack if check == "max" else -slack
    return period - slack if check == "max" else slack


def compare(args):
    """Compare the slacks of both sides port by port, and print the largest difference."""
    flat, directions = read_report(args.flat)
    view, view_directions = read_report(args.view)
    clocks = port_clocks(args.constraints)
    problems = []
    for port in sorted(set(directions) ^ set(view_directions)):
        problems.append(f"{port} is only in the {'flat' if port in directions else 'Liberty'} report")
    for port in sorted(set(directions) & set(view_directions)):
        if directions[port] != view_directions[port]:
            problems.append(f"{port} is an {directions[port]} flat and an {view_directions[port]} in the view")

    print(f"view_timing: {args.corner} corner, Liberty view against flat timing, slack in ps")
    print(f"{'check':<26} {'ports':>6} {'flat arc':>9} {'view arc':>9} {'largest':>8}  port")
    largest_all = (0.0, "", "")
    for direction, check, label in CHECKS:
        count = 0
        largest = (0.0, "", None, None)
        for (port, kind), flat_slack in sorted(flat.items()):
            if kind != check or directions[port] != direction or port not in view_directions:
                continue
            if (port, kind) not in view:
                problems.append(f"{port} {label}: missing from the view's report")
                continue
            view_slack = view[(port, kind)]
            if (flat_slack is None) != (view_slack is None):
                side = "flat timing" if flat_slack is None else "the view"
                problems.append(f"{port} {label}: no path in {side}")
                continue
            if flat_slack is None:
                continue
            count += 1
            difference = view_slack - flat_slack
            if abs(difference) >= abs(largest[0]):
                largest = (difference, port, flat_slack, view_slack)
        difference, port, flat_slack, view_slack = largest
        if count:
            periods = clocks.get(port, set())
            if len(periods) == 1:
                period = next(iter(periods))
                flat_arc = f"{arc(direction, check, flat_slack, period):9.1f}"
                view_arc = f"{arc(direction, check, view_slack, period):9.1f}"
            else:
                flat_arc = view_arc = f"{'-':>9}"
            print(f"{label:<26} {count:>6} {flat_arc} {view_arc} {difference:>+8.1f}  {port}")
            if abs(difference) >= abs(largest_all[0]):
                largest_all = (difference, port, label)
        else:
            print(f"{label:<26} {0:>6}")
    difference, port, label = largest_all
    print(f"view_timing: {args.corner} corner, largest difference {difference:+.1f} ps ({label}, {port}); "
          "a positive figure means the view is optimistic")

    for problem in problems[:20]:
        print(f"view_timing: {problem}")
    if len(problems) > 20:
        print(f"view_timing: and {len(problems) - 20} more")
    if problems:
        fail(f"ports that differ in which paths they time: {len(problems)}")
    if abs(difference) > args.limit:
        fail(f"the largest difference, {abs(difference):.1f} ps, exceeds {args.limit} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("constraints", help="clocks and port delays of the comparison from a mode's SDC")
    step.add_argument("mode_sdc")
    step.add_argument("out_dir")
    step = commands.add_parser("wrapper", help="a top module around the Liberty view's cell")
    step.add_argument("--top", default="view_top")
    step.add_argument("lib")
    step.add_argument("out")
    step = commands.add_parser("compare", help="compare the two port reports")
    step.add_argument("--corner", required=True)
    step.add_argument("--limit", type=float, default=2.0, help="largest difference in ps that passes")
    step.add_argument("constraints", help="folder of the constraints step")
    step.add_argument("flat")
    step.add_argument("view")
    args = parser.parse_args()
    {"constraints": write_constraints, "wrapper": write_wrapper, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
