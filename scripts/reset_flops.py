#!/usr/bin/env python3
"""Flops with a reset"""

import re
import subprocess
import sys

RESET_IF = re.compile(r"\bif\s*\(\s*!\s*(\w*rst\w*)\s*\)")
ASSIGN = re.compile(r"(\w+)\s*(?:\[[^\]]*\]\s*)*<=")
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
FLOP = re.compile(r"^\s*SDFH\w+\s+\\?(\S+)\s*\(", re.MULTILINE)
KEYWORDS = {"if", "for", "case", "unique", "priority", "begin"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def branch(text, start):
    """Return the statement that begins at start: a begin-end block or one line."""
    match = re.compile(r"\s*begin\b").match(text, start)
    if not match:
        return text[start:text.index(";", start) + 1]
    depth = 0
    for token in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return text[start:start + token.end()]
    return text[start:]


def parse_rtl(files):
    """Find the registers assigned in a reset branch of each module, and its instances."""
    reset = {}
    children = {}
    for path in files:
        text = strip_comments(open(path).read())
        module = MODULE.search(text)
        if not module:
            continue
        name = module.group(1)
        registers = reset.setdefault(name, set())
        for match in RESET_IF.finditer(text):
            for assign in ASSIGN.finditer(branch(text, match.end())):
                registers.add(assign.group(1))
        for match in INSTANCE.finditer(text):
            if match.group(1) not in KEYWORDS:
                children[(name, match.group(2))] = match.group(1)
    return reset, children


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: reset_flops.py DESIGN_JSON TOP NETLIST OUTPUT")
    design, top, netlist, output = sys.argv[1:]
    files = subprocess.run([sys.executable, "scripts/design_files.py", design],
                           check=True, capture_output=True, text=True).stdout.split()
    reset, children = parse_rtl(files)

    # walk each flop's name down the hierarchy to its module and register
    flops = FLOP.findall(open(netlist).read())
    found = []
    for flop in flops:
        path = flop.split("$")[0].split(".")
        module = top
        for part in path[:-1]:
            if part.startswith("u_"):
                module = children.get((module, part.split("[")[0]))
                if module is None:
                    break
        if module is None:
            continue
        register = path[-1].split("[")[0]
        if register in reset.get(module, ()):
            found.append(flop)

    with open(output, "w") as file:
        file.write("".join(name + "\n" for name in found))
    print(f"reset_flops: {len(found)} of {len(flops)} flops have a reset, listed in {output}")
    if not found:
        sys.exit("reset_flops: FAIL, no flop with a reset found")


if __name__ == "__main__":
    main()
