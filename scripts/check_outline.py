#!/usr/bin/env python3
"""Outline and utilization check for tsa."""

import argparse
import re
import sys
from pathlib import Path

from openroad import Design, Tech

UTILIZATION = 53.0
# The plan's own allowance for tree, repair and hold cells is about 4 points of utilization, so a
# band of 3 points either side still shows a missing or doubled allowance.
UTILIZATION_TOLERANCE = 3.0
ASPECT = 1.8
ASPECT_TOLERANCE = 0.05
EXCLUDED_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")


def say(message):
    print(f"check_outline.py: {message}", flush=True)


def read_plan(path):
    """The die and core boxes that flow/floorplan.py wrote, in microns."""
    text = Path(path).read_text()
    boxes = {}
    for name in ("tsa_die", "tsa_core"):
        match = re.search(rf"^set {name} \{{([^}}]*)\}}", text, re.M)
        if match is None:
            sys.exit(f"check_outline.py: FAIL {path} has no {name}")
        values = [float(value) for value in match.group(1).split()]
        if len(values) != 4:
            sys.exit(f"check_outline.py: FAIL {name} in {path} is not a box")
        boxes[name] = values
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--floorplan", required=True, help="tsa_floorplan.tcl from flow/floorplan.py")
    parser.add_argument("--case", help="folder of a bad input, whose case.tcl damages the loaded design")
    args = parser.parse_args()

    for path in (args.db, args.floorplan):
        if not Path(path).is_file():
            sys.exit(f"check_outline.py: FAIL {path} does not exist")
    plan = read_plan(args.floorplan)

    # Load the design
    say(f"reading {args.db}")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    if args.case:
        say(f"applying the bad input {args.case}")
        # The interpreter returns errors as text, so the case runs under catch.
        message = design.evalTclString(f"if {{[catch {{source {{{Path(args.case) / 'case.tcl'}}}}} message]}} "
                                       "{set message} else {set message ok}")
        if message != "ok":
            sys.exit(f"check_outline.py: FAIL the bad input does not apply: {message}")

    failures = []

    def fail(message):
        print(f"  FAIL {message}", flush=True)
        failures.append(message)

    # Check that the die is a rectangle
    say("outline")
    die = block.getDieArea()
    corners = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if corners and corners[0] == corners[-1]:
        corners = corners[:-1]
    expected = {(die.xMin(), die.yMin()), (die.xMax(), die.yMin()),
                (die.xMax(), die.yMax()), (die.xMin(), die.yMax())}
    print(f"  die outline has {len(corners)} corners", flush=True)
    if len(corners) != 4 or set(corners) != expected:
        fail(f"the die is not a rectangle: {len(corners)} corners")

    # Compare die and core boxes with the plan
    # The core polygon follows the rows, which are cut around the macros, so its box is compared.
    for name, box in (("die", die), ("core", block.getCoreArea())):
        actual = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        planned = [round(value * dbu) for value in plan[f"tsa_{name}"]]
        print(f"  {name} ({', '.join(f'{value / dbu:.3f}' for value in actual)}) um, planned "
              f"({', '.join(f'{value:.3f}' for value in plan[f'tsa_{name}'])})", flush=True)
        if actual != planned:
            fail(f"the {name} is not the planned box")

    # Compare the aspect ratio and report the area
    aspect = die.dx() / die.dy()
    area_mm2 = die.dx() * die.dy() / dbu ** 2 / 1e6
    print(f"  die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {area_mm2:.3f} mm2, "
          f"aspect {aspect:.3f}", flush=True)
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        fail(f"aspect {aspect:.3f} is not {ASPECT} +/- {ASPECT_TOLERANCE}")

    # Sum cell and macro areas without fill, decap and taps
    say("utilization")
    cells = macros = 0.0
    counts = {"cells": 0, "macros": 0, "left out": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        kind = master.getType()
        if master.isBlock():
            macros += area
            counts["macros"] += 1
        elif kind.startswith(EXCLUDED_TYPES):
            counts["left out"] += 1
        else:
            cells += area
            counts["cells"] += 1
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    utilization = 100.0 * (cells + macros) / core_area
    print(f"  {counts['cells']} cells {cells:.0f} um2, {counts['macros']} macros {macros:.0f} um2, "
          f"{counts['left out']} fill, decap and tap cells left out", flush=True)
    print(f"  utilization ({cells:.0f} + {macros:.0f}) / {core_area:.0f} um2 = {utilization:.2f}%", flush=True)
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.2f}% is not {UTILIZATION} +/- {UTILIZATION_TOLERANCE}%")

    if failures:
        say(f"FAIL, {len(failures)} failures")
        sys.exit(1)
    say(f"PASS die {area_mm2:.3f} mm2, aspect {aspect:.3f}, utilization {utilization:.2f}%")


if __name__ == "__main__":
    main()
