"""TopMetal1 guides against legal tracks beside the straps"""

import argparse
import sys

from openroad import Design, Tech

SCRIPT = "top_metal_demand.py"
LAYER = "TopMetal1"
SUPPLY_NETS = ("VDD", "VSS")
# Gcell columns on either side of a strap edge that are counted
COLUMNS_OUT = 2


def say(message):
    print(f"{SCRIPT}: {message}", flush=True)


def stop(message):
    print(f"{SCRIPT}: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="a globally or detail routed database")
    parser.add_argument("--gcell", type=float, default=7.2, help="gcell size in um")
    parser.add_argument("--list", type=int, default=10, help="gcells to list, worst first")
    args = parser.parse_args()

    # Load the block and its straps
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    if block is None:
        stop(f"no block in {args.db}")
    layer = block.getTech().findLayer(LAYER)
    grid = block.findTrackGrid(layer)
    if grid is None:
        stop(f"no {LAYER} tracks in {args.db}")
    width, spacing = layer.getWidth(), layer.getSpacing()
    xs = list(grid.getGridX())
    straps = []
    for name in SUPPLY_NETS:
        for swire in block.findNet(name).getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer() == layer and box.getDY() > box.getDX():
                    straps.append((box.xMin(), box.xMax()))
    if not straps:
        stop(f"no {LAYER} straps in {args.db}")
    say(f"{len(straps)} straps, {len(xs)} tracks, width {width} and spacing {spacing} dbu")

    # A track is legal where its wire keeps the spacing from every strap
    def legal(x):
        return all(x + width / 2 + spacing <= x0 or x - width / 2 - spacing >= x1 for x0, x1 in straps)

    # Count the nets whose guides cover each gcell beside a strap edge
    gcell = round(args.gcell * block.getDbUnitsPerMicron())
    columns = {(edge // gcell) + offset for x0, x1 in straps for edge in (x0, x1)
               for offset in range(-COLUMNS_OUT, COLUMNS_OUT + 1)}
    demand = {}
    guides = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        for guide in net.getGuides():
            if guide.getLayer() != layer:
                continue
            guides += 1
            box = guide.getBox()
            for column in range(box.xMin() // gcell, (box.xMax() - 1) // gcell + 1):
                if column in columns:
                    for row in range(box.yMin() // gcell, (box.yMax() - 1) // gcell + 1):
                        demand.setdefault((column, row), set()).add(net.getName())
    if guides == 0:
        stop(f"no {LAYER} guides in {args.db}")

    # Compare each gcell's nets with its legal tracks
    over = []
    for (column, row), nets in demand.items():
        tracks = [x for x in xs if column * gcell <= x < (column + 1) * gcell]
        free = sum(1 for x in tracks if legal(x))
        if len(nets) > free:
            over.append((len(nets) - free, column, row, len(tracks), free, sorted(nets)))
    over.sort(key=lambda item: (-item[0], item[1], item[2]))
    say(f"{len(demand)} gcells beside the straps with {LAYER} guides, {len(over)} with more nets than legal tracks")
    for excess, column, row, tracks, free, nets in over[:args.list]:
        say(f"gcell at ({column * gcell / 1000:.1f}, {row * gcell / 1000:.1f}) um: {free + excess} nets, "
            f"{tracks} tracks, {free} legal: {' '.join(nets[:4])}")


if __name__ == "__main__":
    main()
