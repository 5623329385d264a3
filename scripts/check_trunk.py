#!/usr/bin/env python3
"""Clock trunk width, spacing and layer check for tsa."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

TRUNK_LAYERS = ("Metal4", "Metal5")
FACTOR = 2.0
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|lgcp|slgcp)_")
# Wiring off Metal4 and Metal5 counts as pin access while both ends of a segment lie within about
# 20 tracks of one pin of the net, which covers the jog from a pin to its via stack.
ACCESS_REACH = 10.0
BIN = 10.0


def say(message):
    print(f"check_trunk.py: {message}", flush=True)


def trunk_nets(block, ports):
    """Nets of each clock tree whose loads are all buffers, inverters or clock gates."""
    # A net that feeds a clock gate lies above the leaf buffers of the gated branch, so it counts.
    trunks, counts = [], {}
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            sys.exit(f"check_trunk.py: FAIL the clock port {port} is missing or unconnected")
        queue, seen, nets = [bterm.getNet()], set(), 0
        while queue:
            net = queue.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            nets += 1
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            tree = [iterm for iterm in loads if TREE_CELL.match(iterm.getInst().getMaster().getName())]
            if loads and len(tree) == len(loads):
                trunks.append((port, net))
            for iterm in tree:
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        queue.append(output.getNet())
        counts[port] = nets
    return trunks, counts


def decode(net):
    """Segments of a routed net as (layer, start, end, width) in database units."""
    segments = []
    wire = net.getWire()
    if wire is None:
        return segments
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = width = last = None
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
            width = layer.getWidth()
            last = None
        elif operation == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if operation == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None and tuple(point) != tuple(last):
                segments.append((layer.getName(), tuple(last), tuple(point), width))
            last = point
        elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if operation == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            top, bottom = via.getTopLayer(), via.getBottomLayer()
            layer = bottom if layer is not None and layer.getName() == top.getName() else top
            width = layer.getWidth()
        operation = decoder.next()
    return segments


def outline(start, end, width):
    """Rectangle of a path segment with half-width extensions."""
    half = width / 2
    return (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
            max(start[0], end[0]) + half, max(start[1], end[1]) + half)


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return math.hypot(dx, dy)


def near_pin(start, end, pins, reach):
    """True when both ends lie within reach of the same pin."""
    return any(all(x0 - reach <= point[0] <= x1 + reach and y0 - reach <= point[1] <= y1 + reach
                   for point in (start, end))
               for x0, y0, x1, y1 in pins)


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--clocks", nargs="+", default=["clk", "tck"], help="clock ports")
    parser.add_argument("--rule", default="clock_trunk", help="non-default rule of the trunk")
    parser.add_argument("--report", help="table of each trunk net's wire length by layer")
    parser.add_argument("--case", help="folder of a bad input, whose case.tcl damages the loaded design")
    args = parser.parse_args()

    if not Path(args.db).is_file():
        sys.exit(f"check_trunk.py: FAIL {args.db} does not exist")

    # Load the design and apply a bad input
    say(f"reading {args.db}")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    db_tech = block.getDataBase().getTech()
    dbu = block.getDbUnitsPerMicron()
    if args.case:
        say(f"applying the bad input {args.case}")
        # The interpreter returns errors as text, so the case runs under catch.
        message = design.evalTclString(f"if {{[catch {{source {{{Path(args.case) / 'case.tcl'}}}}} message]}} "
                                       "{set message} else {set message ok}")
        if message != "ok":
            sys.exit(f"check_trunk.py: FAIL the bad input does not apply: {message}")

    failures = []

    def fail(message):
        print(f"  FAIL {message}", flush=True)
        failures.append(message)

    # Check the rule against the layers' minimum width and spacing
    say(f"rule {args.rule}")
    layers = {name: db_tech.findLayer(name) for name in TRUNK_LAYERS}
    rule = block.findNonDefaultRule(args.rule)
    if rule is None:
        fail(f"the design has no rule {args.rule}")
    else:
        for name, layer in layers.items():
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is None:
                fail(f"{args.rule} has no {name} entry")
                continue
            width = layer_rule.getWidth() / layer.getWidth()
            spacing = layer_rule.getSpacing() / layer.getSpacing()
            print(f"  {name}: width {layer_rule.getWidth() / dbu:.3f} um ({width:.2f} x minimum), "
                  f"spacing {layer_rule.getSpacing() / dbu:.3f} um ({spacing:.2f} x minimum)", flush=True)
            if width < FACTOR:
                fail(f"{args.rule} width on {name} is {width:.2f} times the minimum")
            if spacing < FACTOR:
                fail(f"{args.rule} spacing on {name} is {spacing:.2f} times the minimum")

    # Find the trunk nets
    trunks, counts = trunk_nets(block, args.clocks)
    for port in args.clocks:
        say(f"{port}: {counts[port]} tree nets, {sum(1 for p, _ in trunks if p == port)} of them above the leaves")
    if not trunks:
        fail("no clock net above the leaf buffers was found")

    # Check each trunk net's rule, widths and layers
    say("trunk wiring")
    length = defaultdict(float)
    no_rule, unrouted, narrow, off_layer = [], [], [], []
    trunk_segments = []
    rows = []
    for port, net in trunks:
        net_rule = net.getNonDefaultRule()
        if net_rule is None or net_rule.getName() != args.rule:
            no_rule.append(net.getName())
        segments = decode(net)
        if not segments:
            unrouted.append(net.getName())
            continue
        pins = pin_boxes(net)
        reach = ACCESS_REACH * dbu
        own = defaultdict(float)
        for layer, start, end, width in segments:
            run = abs(end[0] - start[0]) + abs(end[1] - start[1])
            if layer in TRUNK_LAYERS:
                kind = layer
                trunk_segments.append((net.getName(), layer, outline(start, end, width)))
                if width < FACTOR * layers[layer].getWidth():
                    narrow.append(f"{net.getName()} {width / dbu:.3f} um on {layer}")
            elif near_pin(start, end, pins, reach):
                kind = "access"
            else:
                kind = "other"
                length[layer] += run
                off_layer.append((run, net.getName(), layer))
            own[kind] += run
        for kind, run in own.items():
            length["trunk" if kind in TRUNK_LAYERS else kind] += run
            if kind in TRUNK_LAYERS:
                length[kind] += run
        rows.append((net.getName(), port, net_rule.getName() if net_rule else "-",
                     *(own[kind] / dbu for kind in TRUNK_LAYERS + ("access", "other"))))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("net\tclock\trule\t" + "\t".join(f"{kind}_um" for kind in TRUNK_LAYERS)
                         + "\taccess_um\tother_um\n")
            for row in sorted(rows, key=lambda row: -row[-1]):
                stream.write("\t".join(row[:3]) + "".join(f"\t{value:.2f}" for value in row[3:]) + "\n")
        say(f"lengths of each trunk net in {args.report}")
    total = length["trunk"] + length["access"] + length["other"]
    print(f"  {len(trunks)} trunk nets, {total / dbu:.0f} um of wire", flush=True)
    if total > 0:
        print(f"  on {' and '.join(TRUNK_LAYERS)}: {length['trunk'] / dbu:.0f} um "
              f"({100 * length['trunk'] / total:.1f}%), pin access: {length['access'] / dbu:.0f} um, "
              f"elsewhere: {length['other'] / dbu:.0f} um", flush=True)
        print("  by layer: " + ", ".join(f"{name} {length[name] / dbu:.0f} um" for name in sorted(length)
                                        if name not in ("trunk", "access", "other")), flush=True)
    if no_rule and len(no_rule) == len(trunks):
        fail(f"none of the {len(trunks)} trunk nets carries {args.rule}")
    elif no_rule:
        fail(f"{len(no_rule)} of {len(trunks)} trunk nets lack {args.rule}, for example {no_rule[0]}")
    if unrouted:
        fail(f"{len(unrouted)} of {len(trunks)} trunk nets have no routed wire, for example {unrouted[0]}")
    if narrow:
        fail(f"{len(narrow)} trunk segments are narrower than {FACTOR:g} times the minimum, "
             f"for example {narrow[0]}")
    if off_layer:
        nets = sorted({name for _, name, _ in off_layer})
        longest = max(off_layer)
        fail(f"{len(nets)} trunk nets run {sum(run for run, _, _ in off_layer) / dbu:.0f} um "
             f"beyond pin access off {' and '.join(TRUNK_LAYERS)}, the longest piece "
             f"{longest[0] / dbu:.1f} um of {longest[1]} on {longest[2]}")

    # Measure the space from trunk wires to other nets' wires on the same layers
    say("spacing to neighbours")
    others = defaultdict(list)
    trunk_names = {net.getName() for _, net in trunks}
    reach = max(FACTOR * layer.getSpacing() for layer in layers.values()) + 2 * dbu
    wanted = set()
    for net_name, layer, box in trunk_segments:
        for i in range(int((box[0] - reach) // (BIN * dbu)), int((box[2] + reach) // (BIN * dbu)) + 1):
            for j in range(int((box[1] - reach) // (BIN * dbu)), int((box[3] + reach) // (BIN * dbu)) + 1):
                wanted.add((layer, i, j))
    shapes = 0
    for net in block.getNets():
        if net.getName() in trunk_names:
            continue
        boxes = []
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia() and box.getTechLayer().getName() in TRUNK_LAYERS:
                        boxes.append((box.getTechLayer().getName(),
                                      (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        else:
            boxes = [(layer, outline(start, end, width)) for layer, start, end, width in decode(net)
                     if layer in TRUNK_LAYERS]
        for layer, box in boxes:
            for i in range(int(box[0] // (BIN * dbu)), int(box[2] // (BIN * dbu)) + 1):
                for j in range(int(box[1] // (BIN * dbu)), int(box[3] // (BIN * dbu)) + 1):
                    if (layer, i, j) in wanted:
                        others[(layer, i, j)].append((net.getName(), box))
            shapes += 1
    close = []
    closest = None
    for net_name, layer, box in trunk_segments:
        need = FACTOR * layers[layer].getSpacing()
        seen = set()
        for i in range(int((box[0] - reach) // (BIN * dbu)), int((box[2] + reach) // (BIN * dbu)) + 1):
            for j in range(int((box[1] - reach) // (BIN * dbu)), int((box[3] + reach) // (BIN * dbu)) + 1):
                for other_name, other in others.get((layer, i, j), []):
                    if (other_name, other) in seen:
                        continue
                    seen.add((other_name, other))
                    space = gap(box, other)
                    if closest is None or space < closest[0]:
                        closest = (space, net_name, other_name, layer)
                    if space < need:
                        close.append((space, net_name, other_name, layer))
    print(f"  {len(trunk_segments)} trunk segments against {shapes} shapes of other nets", flush=True)
    if closest is not None:
        print(f"  closest: {closest[0] / dbu:.3f} um from {closest[1]} to {closest[2]} on {closest[3]}", flush=True)
    if close:
        worst = min(close)
        fail(f"{len(close)} neighbours are closer than {FACTOR:g} times the minimum spacing, the closest "
             f"{worst[0] / dbu:.3f} um from {worst[1]} to {worst[2]} on {worst[3]}")

    if failures:
        say(f"FAIL, {len(failures)} failures")
        sys.exit(1)
    say(f"PASS {len(trunks)} trunk nets with {args.rule}, "
        f"{100 * length['trunk'] / total:.1f}% of their wire on {' and '.join(TRUNK_LAYERS)}")


if __name__ == "__main__":
    main()
