#!/usr/bin/env python3
"""Functional patch between a routed netlist and a resynthesized one"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def log(message):
    print("eco patch: " + message, flush=True)


# Liberty


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_expression(text):
    """Turn a Liberty function into a Python expression on integers."""
    text = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"(?<![\w\]])'", "", text)
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[~&|^()]|1|0", text)
    out = []
    for token in tokens:
        if token in "~&|^()":
            out.append(token)
        elif token in ("1", "0"):
            out.append("MASK" if token == "1" else "0")
        else:
            out.append("v[%r]" % token)
    return " ".join(out)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clock = None
        self.gate = False
        self.bus = {}

    def evaluate(self, values, pin):
        return eval(self.outputs[pin], {"MASK": MASK}, {"v": values}) & MASK

    @property
    def sequential(self):
        return self.state is not None

    @property
    def logic(self):
        return (not self.sequential and not self.gate and bool(self.outputs)
                and all(self.outputs.values()) and "output" not in self.bus.values())


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            cell = Cell(name)
            cell.gate = "clock_gating_integrated_cell" in body
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                pin_name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin_name)
                elif direction.group(1) == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.outputs[pin_name] = liberty_expression(function.group(1)) if function else None
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)bus_type\s*:\s*\"?(\w+)", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", body[bus.start():bus.start() + 4000])
                cell.bus[bus.group(1)] = direction.group(1) if direction else "input"
            flop = re.search(r"\n\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
            if flop:
                cell.state = flop.group(1)
                cell.next_state = liberty_expression(re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1))
                cell.clock = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1)
                for pin, function in list(cell.outputs.items()):
                    if function is None:
                        continue
                    cell.outputs[pin] = function.replace("v[%r]" % flop.group(2), "(~v[%r])" % cell.state)
            cells.setdefault(name, cell)
    return cells


# Verilog netlists


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*?)\bendmodule", text, re.S)
        body = module.group(1)
        widths = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|wire|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                names = [name.strip() for name in declaration.group(5).split(",")]
                for name in names:
                    name = name.lstrip("\\").strip()
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        widths[name] = (high, low)
                        bits = ["%s[%d]" % (name, index) for index in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs += bits
                    elif kind == "output":
                        self.outputs += bits
                continue
            if statement.startswith("assign"):
                raise SystemExit("eco patch: %s has an assign statement, which this script does not read" % path)
            instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise SystemExit("eco patch: can't read this statement of %s: %s" % (path, statement[:120]))
            cell_name, name, connections = instance.group(1), instance.group(2).lstrip("\\"), instance.group(3)
            if cell_name not in cells:
                if re.search(r"\.\w+\s*\(\s*[^\s)]", connections):
                    raise SystemExit("eco patch: %s uses %s, which no Liberty file defines" % (path, cell_name))
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections, re.S):
                pin_name, expression = pin.group(1), pin.group(2).strip()
                if not expression:
                    continue
                if expression.startswith("{"):
                    parts = [part.strip() for part in expression[1:-1].split(",")]
                    for index, part in enumerate(reversed(parts)):
                        pins["%s[%d]" % (pin_name, index)] = self.net_name(part)
                else:
                    pins[pin_name] = self.net_name(expression)
            self.instances[name] = Instance(name, cells[cell_name], pins)
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if self.is_output(instance.cell, pin):
                    if net in self.driver:
                        raise SystemExit("eco patch: net %s of %s has two drivers" % (net, path))
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))

    @staticmethod
    def net_name(expression):
        expression = expression.strip()
        if expression.startswith("\\"):
            parts = expression[1:].split()
            return parts[0] + ("".join(parts[1:]) if len(parts) > 1 else "")
        return re.sub(r"\s+", "", expression)

    @staticmethod
    def is_output(cell, pin):
        base = pin.split("[")[0]
        if pin in cell.outputs or base in cell.outputs:
            return True
        return cell.bus.get(base) == "output"


# simulation


def leaf_value(key):
    digest = hashlib.shake_256(key.encode()).digest(PATTERNS // 8)
    return int.from_bytes(digest, "little")


def simulate(netlist, held):
    """Signature of every net with random state, inputs and macro outputs."""
    values = {}
    for name in netlist.inputs:
        values[name] = held.get(name.split("[")[0], held.get(name, leaf_value("port:" + name)))
    states = {}
    order = []
    pending = {}
    for instance in netlist.instances.values():
        cell = instance.cell
        if cell.sequential:
            states[instance.name] = leaf_value("state:" + instance.name)
            for pin in cell.outputs:
                if pin in instance.pins:
                    values[instance.pins[pin]] = cell.evaluate({cell.state: states[instance.name]}, pin)
        elif not cell.logic:
            for pin, net in instance.pins.items():
                if Netlist.is_output(cell, pin):
                    values[net] = leaf_value("leaf:%s/%s" % (instance.name, pin))
        else:
            pending[instance.name] = sum(1 for pin in cell.inputs if pin in instance.pins)
            if pending[instance.name] == 0:
                order.append(instance.name)
    for net in list(values):
        for name, pin in netlist.loads.get(net, []):
            if name in pending:
                pending[name] -= 1
                if pending[name] == 0:
                    order.append(name)
    index = 0
    while index < len(order):
        instance = netlist.instances[order[index]]
        index += 1
        inputs = {pin: values.get(instance.pins.get(pin), 0) for pin in instance.cell.inputs}
        for pin in instance.cell.outputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            values[net] = instance.cell.evaluate(inputs, pin)
            for name, load_pin in netlist.loads.get(net, []):
                if name in pending:
                    pending[name] -= 1
                    if pending[name] == 0:
                        order.append(name)
    unevaluated = [name for name, count in pending.items() if count > 0]
    if unevaluated:
        raise SystemExit("eco patch: %d cells of %s sit on a loop or an undriven net, for example %s"
                         % (len(unevaluated), netlist.path, unevaluated[:3]))
    return values, states


def pin_value(netlist, values, name, pin):
    net = netlist.instances[name].pins.get(pin)
    return values.get(net, 0) if net is not None else 0


def next_state(netlist, values, name):
    instance = netlist.instances[name]
    cell = instance.cell
    inputs = {pin: pin_value(netlist, values, name, pin) for pin in cell.inputs}
    inputs[cell.state] = 0
    return eval(cell.next_state, {"MASK": MASK}, {"v": inputs}) & MASK


# patch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="inputs held, as NAME=0 or NAME=1")
    parser.add_argument("--tcl", required=True, help="patch for the layout, as Tcl lists")
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-cells", type=int, default=3000)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    log("read %d cells from %d Liberty files" % (len(cells), len(arguments.liberty)))
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    log("old netlist %s: %d cells; new netlist %s: %d cells" % (old.path, len(old.instances), new.path, len(new.instances)))

    held = {}
    for item in arguments.hold:
        name, value = item.split("=")
        held[name] = MASK if value == "1" else 0
    old_values, _ = simulate(old, held)
    new_values, _ = simulate(new, held)
    log("simulated %d patterns on both netlists" % PATTERNS)

    # compare the endpoints: next states, clock gate enables, macro inputs, outputs
    # Spare flops stand only in the layout and stay as they are.
    old_flops = {name for name, instance in old.instances.items()
                 if instance.cell.sequential and not name.startswith("spare_")}
    new_flops = {name for name, instance in new.instances.items() if instance.cell.sequential}
    removed_flops = sorted(old_flops - new_flops)
    added_flops = sorted(new_flops - old_flops)
    changed = []
    for name in sorted(new_flops & old_flops):
        if next_state(new, new_values, name) != next_state(old, old_values, name):
            changed.append(name)
    endpoints = [(name, "D") for name in changed + added_flops]
    for name, instance in new.instances.items():
        if instance.cell.sequential or instance.cell.logic:
            continue
        if name not in old.instances:
            raise SystemExit("eco patch: the new netlist adds %s (%s), which this script does not place"
                             % (name, instance.cell.name))
        for pin, net in instance.pins.items():
            if Netlist.is_output(instance.cell, pin):
                continue
            if instance.cell.gate and pin not in ("ENA",):
                continue
            if new_values.get(net, 0) != pin_value(old, old_values, name, pin):
                endpoints.append((name, pin))
    changed_outputs = [port for port in new.outputs
                       if not port.startswith("scan_out")
                       and new_values.get(port, 0) != old_values.get(port, 0)]
    if removed_flops:
        raise SystemExit("eco patch: registers are gone in the new netlist, for example %s" % removed_flops[:5])
    if changed_outputs:
        raise SystemExit("eco patch: outputs change their function, for example %s" % changed_outputs[:5])
    log("%d registers keep their next state, %d change it, %d are new; %d other pins change"
        % (len(new_flops & old_flops) - len(changed), len(changed), len(added_flops),
           len(endpoints) - len(changed) - len(added_flops)))
    if not endpoints:
        log("nothing to change")

    # old nets by signature, the driver's own net first
    by_signature = defaultdict(list)
    for net, value in old_values.items():
        if value in (0, MASK):
            continue
        by_signature[value].append(net)

    def old_rank(net):
        driver = old.driver.get(net)
        if driver is None:
            return (0, net)
        cell = old.instances[driver[0]].cell.name
        buffered = bool(re.match(r"(BUF|HB|INV)", cell))
        return (1 if buffered else 0, net)

    # Walk back from each endpoint through the new netlist. A net whose
    # signature an old net shares, in either polarity, is taken from the
    # old netlist; every other driver is a new cell.
    mapped = {}
    inverted = {}
    patch_cells = {}
    patch_nets = set()
    stack = []

    def need(net):
        if net in mapped or net in patch_nets:
            return
        value = new_values.get(net, 0)
        if net in new.inputs:
            mapped[net] = net
            return
        driver = new.driver.get(net)
        if driver is not None and new.instances[driver[0]].cell.sequential and driver[0] in old_flops:
            old_net = old.instances[driver[0]].pins.get(driver[1])
            if old_net is None:
                raise SystemExit("eco patch: old register %s has no %s" % (driver[0], driver[1]))
            mapped[net] = old_net
            return
        if value not in (0, MASK):
            if value in by_signature:
                mapped[net] = min(by_signature[value], key=old_rank)
                return
            complement = MASK & ~value
            if complement in by_signature and (driver is None or not new.instances[driver[0]].cell.sequential):
                inverted[net] = min(by_signature[complement], key=old_rank)
                patch_nets.add(net)
                return
        if driver is None:
            raise SystemExit("eco patch: net %s of the new netlist has no driver" % net)
        patch_nets.add(net)
        stack.append(driver[0])

    for name, pin in endpoints:
        net = new.instances[name].pins.get(pin)
        if net is None:
            continue
        if name in added_flops:
            patch_cells[name] = new.instances[name]
        need(net)
    for name in added_flops:
        for pin, net in new.instances[name].pins.items():
            if Netlist.is_output(new.instances[name].cell, pin):
                patch_nets.add(net)
    while stack:
        name = stack.pop()
        if name in patch_cells:
            continue
        instance = new.instances[name]
        patch_cells[name] = instance
        if instance.cell.sequential:
            continue
        for pin, net in instance.pins.items():
            if Netlist.is_output(instance.cell, pin):
                patch_nets.add(net)
            else:
                need(net)
        if len(patch_cells) > arguments.max_cells:
            raise SystemExit("eco patch: the patch passes %d cells; the cones reach far beyond the change"
                             % arguments.max_cells)

    # old cells that nothing reads once the endpoints take their new nets
    cut = defaultdict(int)
    for name, pin in endpoints:
        if name in old.instances:
            net = old.instances[name].pins.get(pin)
            if net is not None:
                cut[net] += 1
    reads = {net: len(loads) for net, loads in old.loads.items()}
    used = set(mapped.values()) | set(inverted.values())
    removed = []
    work = [net for net in cut]
    for net, count in cut.items():
        reads[net] = reads.get(net, 0) - count
    seen = set()
    while work:
        net = work.pop()
        if reads.get(net, 0) > 0 or net in used or net in old.outputs or net in seen:
            continue
        seen.add(net)
        driver = old.driver.get(net)
        if driver is None:
            continue
        instance = old.instances[driver[0]]
        if not instance.cell.logic:
            continue
        outputs = [instance.pins[pin] for pin in instance.cell.outputs if pin in instance.pins]
        if any(reads.get(other, 0) > 0 or other in used or other in old.outputs for other in outputs):
            continue
        removed.append(instance.name)
        for pin, input_net in instance.pins.items():
            if pin in instance.cell.inputs:
                reads[input_net] = reads.get(input_net, 0) - 1
                work.append(input_net)

    # names in the layout
    names = {}
    for index, name in enumerate(sorted(patch_cells)):
        names[name] = name if name in added_flops else "eco_cell_%d" % index
    net_names = {}
    for index, net in enumerate(sorted(patch_nets)):
        net_names[net] = "eco_net_%d" % index

    def layout_net(net):
        if net in net_names:
            return net_names[net]
        return mapped[net]

    lines = ["# Patch of the functional ECO, written by scripts/eco_patch.py", ""]
    lines.append("set eco_cells {")
    for name in sorted(patch_cells):
        lines.append("  {%s %s}" % (names[name], patch_cells[name].cell.name))
    lines.append("}")
    lines.append("set eco_nets {")
    for net in sorted(patch_nets):
        lines.append("  {%s}" % net_names[net])
    lines.append("}")
    lines.append("set eco_inverters {")
    for net, source in sorted(inverted.items()):
        lines.append("  {%s {%s}}" % (net_names[net], source))
    lines.append("}")
    lines.append("set eco_connections {")
    for name in sorted(patch_cells):
        instance = patch_cells[name]
        for pin, net in sorted(instance.pins.items()):
            if instance.cell.sequential and pin == instance.cell.clock:
                continue
            lines.append("  {%s %s {%s}}" % (names[name], pin, layout_net(net)))
    lines.append("}")
    lines.append("set eco_endpoints {")
    for name, pin in endpoints:
        if name in added_flops:
            continue
        lines.append("  {%s %s {%s}}" % (name, pin, layout_net(new.instances[name].pins[pin])))
    lines.append("}")
    lines.append("set eco_new_flops {")
    for name in added_flops:
        clock_net = new.instances[name].pins.get(new.instances[name].cell.clock)
        driver = new.driver.get(clock_net)
        source = driver[0] if driver else clock_net
        lines.append("  {%s {%s}}" % (name, source))
    lines.append("}")
    lines.append("set eco_removed {")
    for name in sorted(removed):
        lines.append("  {%s}" % name)
    lines.append("}")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # report
    cones = defaultdict(int)
    for name in patch_cells:
        cones[name.split(".")[0] if "." in name else "top"] += 1
    report = [
        "registers whose next state changed: %d" % len(changed),
    ]
    report += ["  " + name for name in changed]
    report.append("new registers: %d" % len(added_flops))
    report += ["  " + name for name in added_flops]
    report.append("other pins whose function changed: %d" % (len(endpoints) - len(changed) - len(added_flops)))
    report += ["  %s/%s" % item for item in endpoints if item[0] not in changed and item[0] not in added_flops]
    report.append("cells added: %d (%d of them flops), inverters on old nets: %d"
                  % (len(patch_cells), len(added_flops), len(inverted)))
    report.append("old nets that the patch reads: %d" % len(set(mapped.values()) | set(inverted.values())))
    report.append("cells removed: %d" % len(removed))
    report += ["  " + name for name in sorted(removed)]
    kinds = defaultdict(int)
    for instance in patch_cells.values():
        kinds[instance.cell.name] += 1
    report.append("added cells by kind:")
    report += ["  %-28s %d" % item for item in sorted(kinds.items())]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    log("%d registers changed, %d new, %d cells added, %d inverters, %d cells removed; patch in %s"
        % (len(changed), len(added_flops), len(patch_cells), len(inverted), len(removed), arguments.tcl))
    return 0


if __name__ == "__main__":
    sys.exit(main())
