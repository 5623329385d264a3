#!/usr/bin/env python3
"""SRAM antenna diode check for tsa."""

import argparse
import math
import sys
from pathlib import Path

from openroad import Design, Tech

# A diode this far from its pin still joins it on Metal1 or Metal2 in a free channel, while the
# legalizer puts each within a few rows of the pin.
RADIUS = 20.0
DIODE = "sg13g2_antenna"


def say(message):
    print(f"check_diodes.py: {message}", flush=True)


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def targets(block):
    """SRAM signal inputs and the cell inputs that SRAM outputs drive, as (pin name, iterm)."""
    found = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            mterm = iterm.getMTerm()
            if net is None or net.isSpecial() or mterm.getSigType() in ("POWER", "GROUND"):
                continue
            if mterm.getIoType() == "INPUT":
                found.append((f"{inst.getName()}/{mterm.getName()}", iterm))
            elif mterm.getIoType() == "OUTPUT":
                for load in net.getITerms():
                    master = load.getInst().getMaster()
                    if (load.getMTerm().getIoType() == "INPUT" and not master.isBlock()
                            and not master.getName().startswith(DIODE)):
                        found.append((f"{load.getInst().getName()}/{load.getMTerm().getName()}", load))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--radius", type=float, default=RADIUS, help="largest pin-to-diode distance in um")
    parser.add_argument("--case", help="folder of a bad input, whose case.tcl damages the loaded design")
    args = parser.parse_args()

    if not Path(args.db).is_file():
        sys.exit(f"check_diodes.py: FAIL {args.db} does not exist")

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
            sys.exit(f"check_diodes.py: FAIL the bad input does not apply: {message}")

    # Find the pins that need a diode
    pins = targets(block)
    macros = sum(1 for inst in block.getInsts() if inst.getMaster().isBlock())
    inputs = sum(1 for _, iterm in pins if iterm.getInst().getMaster().isBlock())
    say(f"{macros} SRAMs, {inputs} SRAM inputs and {len(pins) - inputs} cell inputs driven by SRAMs")
    if macros == 0 or inputs == 0:
        sys.exit("check_diodes.py: FAIL the database holds no SRAM input to judge")

    # Measure each pin's distance to the nearest diode on its net
    missing = []
    distances = []
    for name, iterm in pins:
        x, y = centre(iterm.getBBox())
        nearest = math.inf
        for other in iterm.getNet().getITerms():
            if other.getInst().getMaster().getName().startswith(DIODE):
                diode_x, diode_y = centre(other.getBBox())
                nearest = min(nearest, (abs(diode_x - x) + abs(diode_y - y)) / dbu)
        if nearest > args.radius:
            missing.append((nearest, name, iterm.getNet().getName()))
        else:
            distances.append(nearest)

    if distances:
        distances.sort()
        say(f"{len(distances)} pins have a diode within {args.radius:.0f} um, median "
            f"{distances[len(distances) // 2]:.1f} um, farthest {distances[-1]:.1f} um")
    if missing:
        missing.sort(key=lambda item: -item[0])
        for nearest, name, net in missing[:20]:
            where = "none on the net" if math.isinf(nearest) else f"nearest {nearest:.1f} um"
            print(f"  FAIL {name} (net {net}): {where}", flush=True)
        say(f"FAIL {len(missing)} of {len(pins)} pins without a diode within {args.radius:.0f} um")
        sys.exit(1)
    say(f"PASS every one of {len(pins)} pins has a diode within {args.radius:.0f} um")


if __name__ == "__main__":
    main()
