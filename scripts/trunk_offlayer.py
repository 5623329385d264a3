#!/usr/bin/env python3
"""Where a routed trunk's off-layer wire lies against its nets' pins (an analysis, not a check).

Takes the trunk nets and the pin-access rule of scripts/check_trunk.py, and sorts every segment off
Metal4 and Metal5 beyond pin access by the distance of its two ends from the nearest pin of its net:
both ends within 20 um, one end within 10 um, or farther. With --list it prints each such segment
longer than 5 um. It also splits the same wire by where its middle lies: over an SRAM's outline, or
elsewhere (the row gaps and the logic). It fails on a missing database.

    openroad -python -exit scripts/trunk_offlayer.py --db <routed.odb> [--list]
"""

import argparse
import math
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_trunk as ct  # noqa: E402
from openroad import Design, Tech  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "tck"])
    parser.add_argument("--list", action="store_true")
    arguments = parser.parse_args()
    if not Path(arguments.db).is_file():
        sys.exit(f"trunk_offlayer.py: FAIL no database at {arguments.db}")
    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.db)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    trunks, _ = ct.trunk_nets(block, arguments.clocks)
    classes, layers, places = Counter(), Counter(), Counter()
    macros = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in
              (inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock())]
    if not macros:
        sys.exit("trunk_offlayer.py: FAIL no SRAM in the database")

    def distance(point, boxes):
        return min(math.hypot(max(x0 - point[0], 0, point[0] - x1), max(y0 - point[1], 0, point[1] - y1))
                   for x0, y0, x1, y1 in boxes) / dbu

    for _, net in trunks:
        pins = ct.pin_boxes(net)
        for layer, start, end, _ in ct.decode(net):
            if layer in ct.TRUNK_LAYERS or ct.near_pin(start, end, pins, ct.ACCESS_REACH * dbu):
                continue
            length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / dbu
            near, far = sorted((distance(start, pins), distance(end, pins)))
            kind = "both ends within 20 um" if far < 20 else ("one end within 10 um" if near < 10 else "farther")
            classes[kind] += length
            layers[layer] += length
            middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
            over = any(x0 <= middle[0] <= x1 and y0 <= middle[1] <= y1 for x0, y0, x1, y1 in macros)
            places["over an SRAM" if over else "elsewhere"] += length
            if arguments.list and length > 5:
                print(f"trunk_offlayer.py: {net.getName()} {layer} {length:.1f} um, ends {near:.1f} and "
                      f"{far:.1f} um from a pin{', over an SRAM' if over else ''}")
    for kind in ("both ends within 20 um", "one end within 10 um", "farther"):
        print(f"trunk_offlayer.py: {kind}: {classes[kind]:.0f} um")
    print("trunk_offlayer.py: by place: " + ", ".join(f"{place} {places[place]:.0f} um"
                                                       for place in ("over an SRAM", "elsewhere")))
    print("trunk_offlayer.py: by layer: " + ", ".join(f"{layer} {value:.0f} um" for layer, value in sorted(layers.items())))


if __name__ == "__main__":
    main()
