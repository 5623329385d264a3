#!/usr/bin/env python3
"""Supply current density check for tsa."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from openroad import Design, Tech

POWER_FACTOR = 1.25
LIMIT_SHARE = 0.60
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 20.0
# The solver merges nodes that lie closer than its node pitch, so a via's node can sit a little
# way off the via. A node further than this from every via of its layers is not matched.
VIA_REACH = 5.0


def say(message):
    print(f"check_current.py: {message}", flush=True)


def read_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer, in mA per um of width or per cut."""
    # The kit states the cut layers' figure for one cut, not per square micron.
    limits = {}
    text = Path(path).read_text()
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        rule = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+(.*?);", body, re.M | re.S)
        if kind is None or rule is None:
            continue
        try:
            value = float(rule.group(1))
        except ValueError:
            sys.exit(f"check_current.py: FAIL the limit of {name} is a table ({rule.group(1).strip()}), "
                     "which this check does not read")
        limits[name] = (kind.group(1), value)
    return limits


def bins_of(box):
    x0, y0, x1, y1 = box
    for i in range(int(x0 // BIN), int(x1 // BIN) + 1):
        for j in range(int(y0 // BIN), int(y1 // BIN) + 1):
            yield i, j


def inside(point, box, slack=1e-4):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


class Grid:
    """Wire, pin and via shapes of one supply net, binned by location."""

    def __init__(self, block, net):
        dbu = block.getDbUnitsPerMicron()
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)
        self.via_info = []

        def microns(box):
            return tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
                    if not cuts:
                        continue
                    center = box.getViaXY()
                    entry = (via.getBottomLayer().getName(), via.getTopLayer().getName(),
                             cuts[0].getTechLayer().getName(), len(cuts), microns(box),
                             (center[0] / dbu, center[1] / dbu))
                    index = len(self.via_info)
                    self.via_info.append(entry)
                    for key in bins_of(entry[4]):
                        self.vias[(entry[0], entry[1]) + key].append(index)
                else:
                    self.add_wire(box.getTechLayer().getName(), microns(box))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    self.add_wire(box.getTechLayer().getName(), microns(box))

    def add_wire(self, layer, box):
        for key in bins_of(box):
            self.wires[(layer,) + key].append(box)

    def width(self, layer, start, end):
        """Width across the segment of the widest shape that holds both ends, or None."""
        # The solver takes the width across its merged shape, so overlapping shapes give the widest.
        along_x = abs(end[0] - start[0]) > abs(end[1] - start[1])
        widths = [(box[3] - box[1]) if along_x else (box[2] - box[0])
                  for box in self.wires.get((layer, int(start[0] // BIN), int(start[1] // BIN)), [])
                  if inside(start, box) and inside(end, box)]
        return max(widths) if widths else None

    def via(self, bottom, top, start, end):
        """Index of the via between two layers under or next to a node, or None."""
        best = None
        for point in (start, end):
            for i in range(int(point[0] // BIN) - 1, int(point[0] // BIN) + 2):
                for j in range(int(point[1] // BIN) - 1, int(point[1] // BIN) + 2):
                    for index in self.vias.get((bottom, top, i, j), []):
                        box = self.via_info[index][4]
                        gap = max(box[0] - point[0], point[0] - box[2], 0.0) \
                            + max(box[1] - point[1], point[1] - box[3], 0.0)
                        if gap <= VIA_REACH and (best is None or gap < best[0]):
                            best = (gap, index)
        return None if best is None else best[1]


class Instances:
    """Instance outlines, to tell segments in the pins of cells and macros."""

    def __init__(self, block):
        dbu = block.getDbUnitsPerMicron()
        self.boxes = defaultdict(list)
        for inst in block.getInsts():
            box = inst.getBBox()
            outline = tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            for key in bins_of(outline):
                self.boxes[key].append((outline, inst.getMaster().isBlock()))

    def holding(self, start, end):
        """'macro' or 'cell' when each end lies in an instance, else None."""
        kinds = []
        for point in (start, end):
            found = [is_macro for outline, is_macro in self.boxes.get((int(point[0] // BIN), int(point[1] // BIN)), [])
                     if inside(point, outline)]
            if not found:
                return None
            kinds.append(any(found))
        return "macro" if any(kinds) else "cell"


def read_rows(path, extra_rows):
    rows, bad = [], []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            sys.exit(f"check_current.py: FAIL {path} does not start with the solver's header")
        for number, row in enumerate(list(reader) + [line.split(",") for line in extra_rows], start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                rows.append((row[0], (float(row[1]), float(row[2])), row[3], (float(row[4]), float(row[5])),
                             abs(float(row[6]))))
            except ValueError:
                bad.append(f"line {number}: {','.join(row)}")
    return rows, bad


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--ir", required=True, help="signoff's ir folder with NET.current.csv")
    parser.add_argument("--case", help="folder of a bad input (case.tcl damages the design, "
                                       "case.json adds or overloads current rows)")
    args = parser.parse_args()

    for path in (args.db, args.lef):
        if not Path(path).is_file():
            sys.exit(f"check_current.py: FAIL {path} does not exist")
    files = sorted(Path(args.ir).glob("*.current.csv"))
    if not files:
        sys.exit(f"check_current.py: FAIL no *.current.csv in {args.ir}")
    limits = read_limits(args.lef)
    say(f"limits from {args.lef}: " + ", ".join(f"{name} {value:g}" for name, (_, value) in limits.items()))

    # Load the design and apply a bad input
    say(f"reading {args.db}")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    case = {}
    if args.case:
        say(f"applying the bad input {args.case}")
        script = Path(args.case) / "case.tcl"
        if script.exists():
            # The interpreter returns errors as text, so the case runs under catch.
            message = design.evalTclString(f"if {{[catch {{source {{{script}}}}} message]}} "
                                           "{set message} else {set message ok}")
            if message != "ok":
                sys.exit(f"check_current.py: FAIL the bad input does not apply: {message}")
        if (Path(args.case) / "case.json").exists():
            case = json.loads((Path(args.case) / "case.json").read_text())


    failures = []

    def fail(message):
        print(f"  FAIL {message}", flush=True)
        failures.append(message)

    # Expect a file for every supply net with a grid
    supplies = sorted(net.getName() for net in block.getNets()
                      if net.getSigType() in ("POWER", "GROUND") and net.getSWires())
    missing = sorted(set(supplies) - {path.name[:-len(".current.csv")] for path in files})
    say(f"supply nets {', '.join(supplies)}")
    if missing:
        fail(f"no currents for {', '.join(missing)} in {args.ir}")

    instances = None
    for number, path in enumerate(files):
        net_name = path.name[:-len(".current.csv")]
        say(f"{net_name}: reading {path}")
        net = block.findNet(net_name)
        if net is None:
            fail(f"{net_name} is not a net of the design")
            continue
        rows, bad = read_rows(path, case.get("extra_rows", []) if number == 0 else [])
        if number == 0 and "hot_layer" in case:
            hot = next(index for index, row in enumerate(rows) if row[0] == row[2] == case["hot_layer"])
            rows[hot] = rows[hot][:4] + (case["hot_current"],)
        for line in bad[:3]:
            fail(f"{path.name} {line} does not parse")
        if len(bad) > 3:
            fail(f"{path.name} has {len(bad) - 3} more lines that do not parse")
        if not rows:
            fail(f"{path.name} holds no segments")
            continue
        grid = Grid(block, net)
        say(f"{net_name}: {len(rows)} segments, {len(grid.via_info)} vias in the grid")

        # Match each segment to its wire or via
        densities = []
        via_current = defaultdict(float)
        own = defaultdict(lambda: [0, 0.0])
        unmatched = []
        for layer0, start, layer1, end, current in rows:
            if layer0 == layer1:
                width = grid.width(layer0, start, end)
                if width is None:
                    if instances is None:
                        instances = Instances(block)
                    holder = instances.holding(start, end)
                    if holder is None:
                        unmatched.append(f"{layer0} ({start[0]:g}, {start[1]:g}) to ({end[0]:g}, {end[1]:g})")
                    else:
                        own[(holder, layer0)][0] += 1
                        own[(holder, layer0)][1] = max(own[(holder, layer0)][1], current)
                    continue
                densities.append((layer0, POWER_FACTOR * current * 1e3 / width,
                                  f"{width:g} um wide at ({start[0]:g}, {start[1]:g})"))
            else:
                index = grid.via(layer0, layer1, start, end)
                if index is None:
                    index = grid.via(layer1, layer0, start, end)
                if index is None:
                    unmatched.append(f"{layer0} to {layer1} at ({start[0]:g}, {start[1]:g})")
                    continue
                via_current[index] += current

        # Share each via's current among its cuts
        # The solver can split one via array into several connections, so they are added first.
        for index, current in via_current.items():
            _, _, cut_layer, cuts, _, center = grid.via_info[index]
            densities.append((cut_layer, POWER_FACTOR * current * 1e3 / cuts,
                              f"{cuts} cuts at ({center[0]:g}, {center[1]:g})"))

        # Compare every wire and via with its layer's share of the limit
        layers = defaultdict(list)
        for layer, density, where in densities:
            layers[layer].append((density, where))
        tech_layers = block.getDataBase().getTech()
        print(f"  {'layer':10s} {'count':>7s} {'over':>6s} {'worst':>10s} {'limit':>8s} {'ratio':>6s}  where",
              flush=True)
        for layer in sorted(layers, key=lambda name: tech_layers.findLayer(name).getNumber()):
            if layer not in limits:
                fail(f"{layer} has no DCCURRENTDENSITY in {args.lef}")
                continue
            kind, value = limits[layer]
            unit = "mA/cut" if kind == "CUT" else "mA/um"
            limit = LIMIT_SHARE * value
            density, where = max(layers[layer])
            over = sum(1 for entry, _ in layers[layer] if entry > limit)
            print(f"  {layer:10s} {len(layers[layer]):7d} {over:6d} {density:10.4f} {limit:8.4f} "
                  f"{density / limit:6.3f}  {unit}, {where}", flush=True)
            if over:
                fail(f"{net_name} {layer}: {over} above {limit:.4f} {unit}, {LIMIT_SHARE:.0%} of the limit, "
                     f"the worst {density:.4f} {unit}, {where}")
        # Report segments in pin metal of cells and macros, which belongs to their own layout
        for (holder, layer), (count, peak) in sorted(own.items()):
            print(f"  {count} {layer} segments in {holder} pins, up to {POWER_FACTOR * peak * 1e3:.4f} mA, "
                  "not judged", flush=True)
        if unmatched:
            fail(f"{net_name}: {len(unmatched)} segments match no wire, via or instance, "
                 f"for example {unmatched[0]}")

    if failures:
        say(f"FAIL, {len(failures)} failures")
        sys.exit(1)
    say(f"PASS every strap and via of {len(files)} nets within {LIMIT_SHARE:.0%} of its limit "
        f"at {POWER_FACTOR} times the workload's power")


if __name__ == "__main__":
    main()
