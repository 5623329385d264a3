"""Routed wire length and vias by layer."""
import argparse
import sys

import odb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--out", required=True, help="output TSV")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    routing = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
    cuts = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "CUT"]
    print(f"wires: reading {args.db}", flush=True)

    # SRAM bodies, inset so that the pin access at their edges does not count as a crossing
    inset = 5 * dbu
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((box.xMin() + inset, box.yMin() + inset, box.xMax() - inset, box.yMax() - inset))

    with open(args.out, "w") as out:
        out.write("\t".join(["net", "type", "pins"] + [f"len_{name}" for name in routing]
                            + [f"via_{name}" for name in cuts] + ["span", "over_macro", "across_macro"]) + "\n")
        count = 0
        for net in block.getNets():
            if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
                continue
            lengths = dict.fromkeys(routing, 0.0)
            vias = dict.fromkeys(cuts, 0)
            bounds = None
            over_macro = 0
            wire = net.getWire()
            if wire is not None:
                paths = odb.dbWirePathItr()
                paths.begin(wire)
                path = odb.dbWirePath()
                step = odb.dbWirePathShape()
                while paths.getNextPath(path):
                    while paths.getNextShape(step):
                        shape = step.shape
                        if shape.isVia():
                            via = shape.getTechVia() or shape.getVia()
                            for box in via.getBoxes():
                                layer = box.getTechLayer()
                                if layer is not None and layer.getType() == "CUT":
                                    vias[layer.getName()] += 1
                            continue
                        layer = shape.getTechLayer()
                        if layer is None or layer.getName() not in lengths:
                            continue
                        width = shape.getDX()
                        height = shape.getDY()
                        box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                        if bounds is None:
                            bounds = list(box)
                        else:
                            bounds = [min(bounds[0], box[0]), min(bounds[1], box[1]),
                                      max(bounds[2], box[2]), max(bounds[3], box[3])]
                        for macro in macros:
                            if box[0] < macro[2] and box[2] > macro[0] and box[1] < macro[3] and box[3] > macro[1]:
                                over_macro = 1
                        # Segments carry half a width of extension at each end
                        lengths[layer.getName()] += (max(width, height) - min(width, height)) / dbu
            pins = len(net.getITerms()) + len(net.getBTerms())

            # Pins on both sides of an SRAM, north and south or east and west, within its width or height
            points = []
            for iterm in net.getITerms():
                found, x, y = iterm.getAvgXY()
                if found:
                    points.append((x, y))
            across_macro = 0
            if points:
                low_x = min(x for x, y in points)
                high_x = max(x for x, y in points)
                low_y = min(y for x, y in points)
                high_y = max(y for x, y in points)
                for macro in macros:
                    north_south = low_y < macro[1] and high_y > macro[3] and low_x < macro[2] and high_x > macro[0]
                    east_west = low_x < macro[0] and high_x > macro[2] and low_y < macro[3] and high_y > macro[1]
                    if north_south or east_west:
                        across_macro = 1
            span = 0.0
            if bounds is not None:
                span = (bounds[2] - bounds[0] + bounds[3] - bounds[1]) / dbu
            out.write("\t".join([net.getName(), net.getSigType(), str(pins)]
                                + [f"{lengths[name]:.3f}" for name in routing]
                                + [str(vias[name]) for name in cuts]
                                + [f"{span:.3f}", str(over_macro), str(across_macro)]) + "\n")
            count += 1
    print(f"wires: {count} nets written to {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
