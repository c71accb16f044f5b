#!/usr/bin/env python3
# ============================================================================
# design_files.py: RTL files of a design description
# ============================================================================

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--exclude", action="append", default=[])
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)

files = [
    name for name in design["files"]
    if name.startswith("rtl/") and not any(name.startswith(part) for part in arguments.exclude)
]
if not files:
    sys.exit(f"{arguments.design}: no RTL under rtl/")

root = os.path.dirname(os.path.dirname(os.path.abspath(arguments.design)))
print(" ".join(os.path.join(root, name) for name in files))
