#!/usr/bin/env python3
"""RTL files of the design, from design.json"""

import json
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "design.json"
try:
    with open(path) as handle:
        design = json.load(handle)
except OSError as error:
    sys.exit(f"design_files: {error}")
print(" ".join(design["files"]))
