#!/usr/bin/env python3
"""Antenna ratios of a GDS under a stricter reading of the kit's antenna deck.

The kit's antenna deck exempts every gate whose net reaches a diffusion of at least 0.16 um2 through
any layer, so a gate that reaches its driver only through a higher metal is never judged at the lower
ones, and the flow's own antenna checker sees an SRAM only by its LEF areas. This script derives, at
run time and into the output folder, a copy of the deck from the kit (nothing of the deck is kept in
the project) in which a diffusion protects a gate only at the layers at which it is already joined to
it, and runs it with KLayout on the whole GDS, the SRAMs' metal and gates included. It lists each gate
whose cumulative ratio is over the deck's limit of 200, with its highest cumulative ratio, and, given
the routed database, the standard cell or macro whose outline holds the gate (the gates of one
instance are grouped). It fails when any gate is over the limit.

    openroad -python -exit scripts/antenna_strict.py --gds <6_final.gds> --out <folder> [--db <6_final.odb>]
        [--threads N] [--reuse]

It also fails on a missing kit deck, GDS or database, when the derivation finds the deck changed,
when KLayout fails or writes no report, and on a report item that it cannot read.
"""

import argparse
import math
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

LIMIT = 200.0
# Each replacement must match exactly this many times in the kit's deck
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def fail(message):
    sys.exit(f"antenna_strict.py: FAIL {message}")


def derive(deck, out):
    """The strict deck, written into the output folder."""
    text = deck.read_text()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            fail(f"the kit deck {deck} holds '{old}' {found} times, not {count}; the derivation does not fit it")
        text = text.replace(old, new)
    text, found = re.subn(r"^ *script_dir = .*$", f"script_dir = '{deck.parent}'", text, flags=re.M)
    if found != 1:
        fail(f"the kit deck {deck} sets script_dir {found} times, not once")
    strict = out / "antenna_strict.drc"
    strict.write_text("# Derived at run time by scripts/antenna_strict.py from the kit's antenna deck\n" + text)
    return strict


def read_report(path):
    """Gates over the limit as {location: (highest cumulative ratio, rules)}."""
    gates = {}
    root = ET.parse(path).getroot()
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        polygon, ratios = None, {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: ([-+0-9.eE]+)$", text)
            if match:
                try:
                    ratios[match.group(1)] = float(match.group(2))
                except ValueError:
                    fail(f"an item of rule {rule} holds a ratio that is not a number: {text[:80]}")
            elif text.startswith("polygon: ("):
                points = [tuple(map(float, point.split(","))) for point in text[10:-1].split(";")]
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                polygon = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            elif text:
                fail(f"an item of rule {rule} holds a value that is not read: {text[:80]}")
        if polygon is None or not ratios:
            fail(f"an item of rule {rule} has no gate polygon or no ratio")
        cumulative = [v for k, v in ratios.items() if k.startswith("sum_")] or list(ratios.values())
        key = (round(polygon[0], 2), round(polygon[1], 2))
        best, rules = gates.get(key, (0.0, set()))
        gates[key] = (max(best, max(cumulative)), rules | {rule})
    return gates


def owners(db, points):
    """The non-filler instance whose outline holds each point, by name and master."""
    from openroad import Design, Tech  # noqa: PLC0415

    tech = Tech()
    design = Design(tech)
    design.readDb(db)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_(fill|decap)", master):
            continue
        box = inst.getBBox()
        for point in points:
            x, y = point[0] * dbu, point[1] * dbu
            if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                # A macro holds many gates of different nets: keep them apart by the 10 um square they lie in
                where = (f" in the 10 um square at ({10 * math.floor(point[0] / 10)}, "
                         f"{10 * math.floor(point[1] / 10)}) um") if inst.getMaster().isBlock() else ""
                found.setdefault(point, []).append(f"{inst.getName()} ({master}){where}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="tsa")
    parser.add_argument("--out", required=True)
    parser.add_argument("--db")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true",
                        help="read the report that an earlier run left in --out instead of running the deck")
    arguments = parser.parse_args()
    deck = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not deck.is_file():
        fail(f"no kit antenna deck at {deck}")
    if not Path(arguments.gds).is_file():
        fail(f"no GDS at {arguments.gds}")
    if arguments.db and not Path(arguments.db).is_file():
        fail(f"no database at {arguments.db}")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    report = out / "antenna_strict.lyrdb"
    if arguments.reuse:
        if not report.is_file():
            fail(f"--reuse given but no report at {report}")
    else:
        strict = derive(deck, out)
        report.unlink(missing_ok=True)
        command = ["klayout", "-b", "-r", str(strict), "-rd", f"input={Path(arguments.gds).resolve()}",
                   "-rd", f"topcell={arguments.top}", "-rd", f"report={report.resolve()}",
                   "-rd", f"threads={arguments.threads}"]
        with open(out / "antenna_strict.log", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False).returncode
        if status != 0:
            fail(f"klayout ended with status {status} (see {out / 'antenna_strict.log'})")
        if not report.is_file():
            fail(f"klayout wrote no report at {report}")
    gates = read_report(report)
    named = owners(arguments.db, list(gates)) if arguments.db and gates else {}
    # A gate of several fingers gives one item a finger: group them by the instance that holds them
    groups = {}
    for point, (ratio, rules) in gates.items():
        key = ", ".join(named.get(point, [])) or f"gate at ({point[0]:.2f}, {point[1]:.2f}) um, no instance named"
        best, points, names = groups.get(key, (0.0, [], set()))
        groups[key] = (max(best, ratio), points + [point], names | rules)
    print(f"antenna_strict.py: {len(gates)} gate polygons in {len(groups)} instances over a cumulative ratio "
          f"of {LIMIT:.0f} under the strict reading")
    for key, (ratio, points, rules) in sorted(groups.items(), key=lambda entry: -entry[1][0]):
        x, y = points[0]
        print(f"  {ratio:7.1f}  {key}  {len(points)} polygons near ({x:.2f}, {y:.2f}) um  "
              f"rules {' '.join(sorted(rules))}")
    if groups:
        fail(f"{len(groups)} instances hold gates over the ratio of {LIMIT:.0f}, the highest at "
             f"{max(ratio for ratio, _, _ in groups.values()):.1f}")
    print(f"antenna_strict.py: PASS no gate over the ratio of {LIMIT:.0f}")

if __name__ == "__main__":
    main()
