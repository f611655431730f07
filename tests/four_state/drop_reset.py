#!/usr/bin/env python3
"""Copy of an RTL file with one register's reset taken out"""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_reset.py FILE REGISTER COPY")
    source, register, copy = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    if not source.is_file():
        sys.exit(f"drop_reset: {source} is missing")

    # Remove the register's assignment from the first reset branch that has one.
    lines = source.read_text().splitlines(keepends=True)
    assignment = re.compile(rf"^\s*{re.escape(register)}\s*<=")
    in_reset = False
    for number, line in enumerate(lines):
        if re.search(r"if\s*\(\s*!\s*rst_n\s*\)", line):
            in_reset = True
        elif in_reset and re.match(r"^\s*end\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            print(f"drop_reset: {source}:{number + 1} removed: {line.strip()}")
            del lines[number]
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text("".join(lines))
            return
    sys.exit(f"drop_reset: no reset of {register} in {source}")


if __name__ == "__main__":
    main()
