#!/usr/bin/env python3
"""Floorplan and scan check of a placed design"""

import argparse
import os
import re
import sys
import tomllib

PASS_THROUGH = {"BUF": "A", "HB": "A", "INV": "A", "ICG": "CLK"}
FIRST_STAGE = re.compile(r"\.stage1((_n)?(\[\d+\])?\$)")


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    sizes, outputs = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, outputs


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(), "wire_layers": set()}
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = box
    design["units"] = units
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))
    section = lambda name: text[text.index("\n" + name + " "):text.index("\nEND " + name)]
    for entry in section("COMPONENTS").split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status,
                "x": int(x) / units if x else None, "y": int(y) / units if y else None, "orient": orient}
    for entry in section("PINS").split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        design["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)), "layers": [layer[0] for layer in layers],
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "special": "+ SPECIAL" in entry}
    for entry in section("NETS").split(";")[1:]:
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
                       if not re.match(r"-?\d", inst)]
        design["nets"][unescape(match.group(1))] = connections
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    if "\nSPECIALNETS " in text:
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|SHAPE \S+)\s+(M\d+)", section("SPECIALNETS")))
    return design


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"check_floorplan: {'ok  ' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def pin_order(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def check_outline(check, design, settings):
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    check.item("outline", abs(aspect - settings["aspect"]) / settings["aspect"] < 0.01 and width > height,
               f"core about {width:.2f} x {height:.2f} um, width over height {aspect:.3f}, long edge south")
    return core


def check_utilization(check, design, sizes, core, settings):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values())
    percent = 100.0 * used / core_area
    low, high = settings["utilization"] - 2, settings["utilization_max"]
    check.item("utilization", low <= percent <= high,
               f"{percent:.1f}% of the core for cells, taps and macros, allowed {low:.0f} to {high:.0f}%")


def check_macros(check, design, sizes, die, settings):
    macros = {n: c for n, c in design["components"].items() if c["master"].startswith("fake")}
    bad = [n for n, c in macros.items() if c["orient"] not in ("N", "FN") or c["status"] not in ("FIXED", "FIRM")]
    check.item("macro orientation", len(macros) == 10 and not bad,
               f"{len(macros)} macros, all R0 or MY and fixed" if not bad else f"wrong or unfixed: {bad}")

    grid = sorted((n for n, c in macros.items() if c["master"] == "fakeram_256x128"), key=natural)
    boxes = {n: box_of(macros[n], sizes) for n in macros}
    core_top = die[3] - settings["margin"]
    faults = []
    for pair in range(len(grid) // 2):
        west, east = grid[2 * pair], grid[2 * pair + 1]
        if macros[west]["orient"] != "FN" or macros[east]["orient"] != "N":
            faults.append(f"pair {pair} is not MY then R0")
        channel = boxes[east][0] - boxes[west][2]
        if abs(channel - settings["channel"]) > 0.5:
            faults.append(f"pair {pair} has a {channel:.2f} um channel")
    order = sorted(grid, key=lambda n: boxes[n][0])
    if order != grid:
        faults.append("grid SRAMs are not west to east in name order")
    if any(core_top - boxes[n][3] > 0.1 for n in grid):
        faults.append("grid SRAMs are not flush with the north edge of the core")
    check.item("macro arrangement", not faults, "; ".join(faults) or "four facing pairs on the north edge, half 0 west of each channel")
    return boxes


def check_keepouts(check, design, sizes, boxes, settings):
    halo = settings["halo"] - 0.01
    near = lambda x0, y0, x1, y1: any(x0 < m[2] + halo and m[0] - halo < x1 and y0 < m[3] + halo and m[1] - halo < y1
                                      for m in boxes.values())
    rows = [row for row in design["rows"] if near(row[0], row[1], row[2], row[1] + 0.27)]
    cells = []
    if settings["legal"]:
        for name, component in design["components"].items():
            if not component["master"].startswith("fake") and component["x"] is not None and near(*box_of(component, sizes)):
                cells.append(name)
    faults = []
    if rows:
        faults.append(f"{len(rows)} rows within the halo")
    if cells:
        faults.append(f"{len(cells)} cells within the halo, such as {cells[:3]}")
    scope = "no row or cell" if settings["legal"] else "no row (cells are not legal yet)"
    check.item("keep-outs", not faults, "; ".join(faults) or f"{scope} within {settings['halo']} um of a macro")


def check_pins(check, design, die, settings):
    south, north = pin_order(settings["south"]), pin_order(settings["north"])
    pins = {n: p for n, p in design["pins"].items() if not p["special"]}
    faults = []
    if sorted(pins) != sorted(south + north):
        faults.append("ports differ from the pin order files")
    for names, edge_y, edge in ((south, die[1], "south"), (north, die[3], "north")):
        xs = []
        for name in names:
            pin = pins.get(name)
            if not pin or pin["y"] is None:
                faults.append(f"{name} is not placed")
                continue
            if abs(pin["y"] - edge_y) > 0.5:
                faults.append(f"{name} is not on the {edge} edge")
            if pin["layers"] != [settings["pin_layer"]]:
                faults.append(f"{name} is on {pin['layers']}")
            xs.append(pin["x"])
        if any(b <= a for a, b in zip(xs, xs[1:])):
            faults.append(f"{edge} pins are out of order")
    check.item("pin sides", not faults,
               "; ".join(faults[:5]) or f"{len(south)} south and {len(north)} north in file order on {settings['pin_layer']}, none east or west")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_chains(check, design, outputs, settings):
    components = design["components"]
    loads, drivers = {}, {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = components[inst]["master"]
            if pin in outputs.get(master, ()):
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
            components[inst].setdefault("pins", {})[pin] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    flops = sorted(n for n, c in components.items() if c["master"].startswith("SDFH"))
    enable = port_net.get("scan_en")

    # follow a net forward through buffers to the scan inputs and ports it reaches
    def reached(net, seen=0):
        found = [(inst, pin) for inst, pin in loads.get(net, []) if pin == "SI"]
        found += [("PIN", name) for name, pin_net in port_net.items() if pin_net == net and name.startswith("scan_out")]
        for inst, pin in loads.get(net, []):
            kind = next((k for k in PASS_THROUGH if components[inst]["master"].startswith(k) and k != "ICG"), None)
            if kind and pin == "A" and seen < 64:
                found += reached(components[inst]["pins"].get("Y"), seen + 1)
        return found

    # follow a clock pin back to its port
    def clock_of(inst):
        net = components[inst]["pins"].get("CLK")
        for _ in range(32):
            ports = [n for n, pin_net in port_net.items() if pin_net == net and n.endswith("clk")]
            if ports:
                return ports[0]
            if net not in drivers:
                return None
            driver = drivers[net][0]
            kind = next((k for k in PASS_THROUGH if components[driver]["master"].startswith(k)), None)
            if not kind:
                return None
            net = components[driver]["pins"].get(PASS_THROUGH[kind])
        return None

    # follow a scan enable pin back through buffers, counting inversions
    def enabled(inst):
        net, inverted = components[inst].get("pins", {}).get("SE"), 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net == enable:
                return inverted % 2 == 0
            if net not in drivers:
                return False
            driver = drivers[net][0]
            master = components[driver]["master"]
            if not master.startswith(("BUF", "HB", "INV", "CKINV")):
                return False
            inverted += master.startswith(("INV", "CKINV"))
            net = components[driver]["pins"].get("A")
        return False

    unswapped = [n for n, c in components.items() if c["master"].startswith(("DFF", "DHL", "DLL"))]
    open_enable = [n for n in flops if not enabled(n)]
    check.item("scan flops", not unswapped and not open_enable and flops,
               f"{len(flops)} scan flops, all with SE on scan_en" if not unswapped and not open_enable
               else f"plain flops {unswapped[:3]}, SE elsewhere {open_enable[:3]}")

    stitched = any("SI" in components[n].get("pins", {}) for n in flops)
    if not settings["stitched"]:
        check.item("chains", not stitched, "not stitched yet at this stage, scan inputs open"
                   if not stitched else "scan inputs are connected before stitching")
        return

    chains, faults, seen = [], [], set()
    total = settings["core_chains"] + settings["cfg_chains"]
    for index in range(total):
        chain, net = [], port_net.get(f"scan_in[{index}]")
        while True:
            hops = reached(net)
            if len(hops) != 1:
                faults.append(f"chain {index} forks or stops after {len(chain)} flops")
                break
            inst, pin = hops[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends on {pin}")
                break
            if inst in seen or len(chain) > len(flops):
                faults.append(f"chain {index} loops at {inst}")
                break
            seen.add(inst)
            chain.append(inst)
            net = components[inst]["pins"].get("QN")
        chains.append(chain)
    missing = [n for n in flops if n not in seen]
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, such as {missing[:3]}")
    for index, chain in enumerate(chains):
        want = "core_clk" if index < settings["core_chains"] else "cfg_clk"
        other = [n for n in chain if clock_of(n) != want]
        if other:
            faults.append(f"chain {index} holds flops not on {want}, such as {other[:2]}")
        if chain and FIRST_STAGE.search(chain[-1]):
            faults.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        for first, second in zip(chain, chain[1:]):
            if FIRST_STAGE.search(first) and second != FIRST_STAGE.sub(r".stage2\1", first):
                faults.append(f"{first} is not followed by its second stage")
    core_lengths = [len(c) for c in chains[:settings["core_chains"]]]
    if core_lengths and max(core_lengths) - min(core_lengths) > max(2, 0.01 * sum(core_lengths) / len(core_lengths)):
        faults.append(f"core chains are uneven: {core_lengths}")
    check.item("chains", not faults, "; ".join(faults[:5]) or
               f"{len(chains)} chains of {[len(c) for c in chains]} flops, one clock each, none ending on a first stage")


def check_layers(check, design, settings, limits):
    top = limits["routing"]["top_layer"]
    level = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99
    faults = []
    if settings["max_layer"] != top:
        faults.append(f"the flow routes signals up to {settings['max_layer']}, the limit is {top}")
    high = sorted(layer for layer in design["wire_layers"] if level(layer) > level(top))
    if high:
        faults.append(f"signal wires on {high}")
    supply_pins = {layer for pin in design["pins"].values() if pin["special"] for layer in pin["layers"]}
    if supply_pins != {"M8", "M9"}:
        faults.append(f"supply pins on {sorted(supply_pins)}")
    check.item("routing layers", not faults, "; ".join(faults) or
               f"signals on {settings['min_layer']} to {settings['max_layer']}, supply pins on M8 and M9")


def check_vt(check, design, settings):
    cells = [c["master"] for c in design["components"].values()
             if not c["master"].startswith(("fake", "TAPCELL"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    percent = 100.0 * slvt / max(len(cells), 1)
    check.item("Vt mix", percent <= settings["slvt_max"],
               f"{percent:.1f}% SLVT of {len(cells)} cells, allowed {settings['slvt_max']:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--stitched", action="store_true", help="the chains must be stitched")
    parser.add_argument("--legal", action="store_true", help="the cells must be legally placed")
    args = parser.parse_args()
    env = os.environ
    settings = {
        "aspect": float(env["CORE_ASPECT"]), "utilization": float(env["CORE_UTILIZATION"]),
        "utilization_max": float(env["UTILIZATION_MAX"]), "margin": float(env["CORE_MARGIN"]),
        "halo": float(env["MACRO_HALO"]), "channel": float(env["PAIR_CHANNEL"]),
        "pin_layer": env["PIN_LAYER"], "south": env["SOUTH_PIN_ORDER"], "north": env["NORTH_PIN_ORDER"],
        "min_layer": env["MIN_SIGNAL_LAYER"], "max_layer": env["MAX_SIGNAL_LAYER"],
        "core_chains": int(env["CORE_CHAINS"]), "cfg_chains": int(env["CFG_CHAINS"]),
        "slvt_max": float(env["SLVT_MAX_PCT"]), "stitched": args.stitched, "legal": args.legal}
    with open(env["LIMITS"], "rb") as handle:
        limits = tomllib.load(handle)
    lefs = [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split()
    sizes, outputs = read_lef(lefs)
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)

    check = Check()
    die = design["die"]
    core = check_outline(check, design, settings)
    check_utilization(check, design, sizes, core, settings)
    boxes = check_macros(check, design, sizes, die, settings)
    check_keepouts(check, design, sizes, boxes, settings)
    check_pins(check, design, die, settings)
    check_chains(check, design, outputs, settings)
    check_layers(check, design, settings, limits)
    check_vt(check, design, settings)
    print(f"check_floorplan: {check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
