#!/usr/bin/env python3
"""The layout's synthesized netlist against a fresh synthesis of the current RTL."""

import argparse
import re
import sys
from pathlib import Path

# Source attributes name the checkout's path, which differs between clones
SOURCE = re.compile(r'\(\*\s*src\s*=\s*"[^"]*"\s*\*\)')
CELL = re.compile(r"^\s*sg13g2_\w+\s")
SHOWN = 5


def fail(message):
    print(f"check_synth_current.py: FAIL {message}", flush=True)
    sys.exit(1)


def netlist(path):
    """The netlist's lines without source attributes, with their line numbers."""
    if not path.is_file():
        fail(f"{path} does not exist")
    lines = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = SOURCE.sub("", line).rstrip()
        if line.strip():
            lines.append((number, line))
    if not any(line.startswith("module ") for _, line in lines):
        fail(f"{path} holds no module")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, type=Path, help="the synthesized netlist of the layout")
    parser.add_argument("--fresh", required=True, type=Path, help="a synthesis of the current RTL")
    parser.add_argument("--case", type=Path, help="folder of a bad input, whose change.py alters the fresh netlist")
    args = parser.parse_args()

    layout = netlist(args.layout)
    fresh = netlist(args.fresh)
    if args.case:
        script = args.case / "change.py"
        if not script.is_file():
            fail(f"{script} does not exist")
        print(f"check_synth_current.py: applying the bad input {args.case}", flush=True)
        scope = {}
        exec(compile(script.read_text(), str(script), "exec"), scope)
        fresh = scope["change"](fresh)

    cells = sum(1 for _, line in layout if CELL.match(line))
    print(f"check_synth_current.py: {args.layout}: {len(layout)} lines, {cells} cells", flush=True)
    print(f"check_synth_current.py: {args.fresh}: {len(fresh)} lines", flush=True)
    differences = []
    for index in range(max(len(layout), len(fresh))):
        left = layout[index] if index < len(layout) else (None, "(end of file)")
        right = fresh[index] if index < len(fresh) else (None, "(end of file)")
        if left[1] != right[1]:
            differences.append((left, right))
    for (left_number, left_line), (right_number, right_line) in differences[:SHOWN]:
        print(f"  layout line {left_number}: {left_line.strip()}", flush=True)
        print(f"  fresh line {right_number}: {right_line.strip()}", flush=True)
    if differences:
        fail(f"{len(differences)} lines differ: the layout was not synthesized from the current RTL "
             "and flow settings")
    print(f"check_synth_current.py: PASS the layout's netlist is the current RTL's synthesis, "
          f"{len(layout)} lines alike apart from source attributes", flush=True)


if __name__ == "__main__":
    main()
