#!/usr/bin/env python3
"""Pin, tap and scan chain tables for the integration notes."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

from openroad import Design, Tech

SCRIPT = "scripts/integration_tables.py"
CHAINS = 8
SUPPLY_NETS = ("VDD", "VSS")
TAP_LAYER = "TopMetal1"
POWER_FACTOR = 1.25
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
NEIGHBOURS = {"west": "the digitizer receive logic", "east": "the result DMA"}
# The current file gives node coordinates to 0.01 um or better.
NODE_MATCH = 0.011
SOURCE_BOX = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')


def say(message):
    print(f"integration_tables.py: {message}", flush=True)


def stop(message):
    print(f"integration_tables.py: FAIL {message}", flush=True)
    sys.exit(1)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def table(title, header, rows):
    """A docutils simple table under a table directive."""
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in cells[1:]:
        lines.append("   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return lines + [""]


def marked(name, lines):
    return [f".. begin {name}", ""] + lines + [f".. end {name}", ""]


# Pins

def read_pins(block):
    die = block.getDieArea()
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            stop(f"port {bterm.getName()} has {len(boxes)} pin shapes, one expected")
        box = boxes[0]
        if box.xMin() == die.xMin():
            edge = "west"
        elif box.xMax() == die.xMax():
            edge = "east"
        elif box.yMax() == die.yMax():
            edge = "north"
        elif box.yMin() == die.yMin():
            edge = "south"
        else:
            stop(f"port {bterm.getName()} does not touch the die edge")
        pins.append({
            "name": bterm.getName(),
            "edge": edge,
            "layer": box.getTechLayer().getName(),
            "x": microns(block, (box.xMin() + box.xMax()) / 2),
            "y": microns(block, (box.yMin() + box.yMax()) / 2),
            "across": microns(block, min(box.getDX(), box.getDY())),
            "along": microns(block, max(box.getDX(), box.getDY())),
        })
    return pins


def edge_pins(pins, edge):
    along = "x" if edge in ("north", "south") else "y"
    return sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin[along])


def pin_table(pins, edge, run):
    along = "x" if edge in ("north", "south") else "y"
    rows = [[index, f"``{pin['name']}``", pin["layer"], f"{pin[along]:,.3f}"] for index, pin in enumerate(pins)]
    first, last = ("west", "east") if along == "x" else ("south", "north")
    title = f"{edge.capitalize()} edge, {first} to {last} ({run})"
    return table(title, ["Order", "Pin", "Layer", f"{along} (um)"], rows)


def runs_of(pins):
    """Consecutive pins of one bus with consecutive indices, as (base, pins)."""
    runs = []
    for pin in pins:
        base, index = split_name(pin["name"])
        if runs and index is not None:
            last_base, last_pins = runs[-1]
            _, last_index = split_name(last_pins[-1]["name"])
            if last_base == base and last_index is not None and abs(index - last_index) == 1:
                last_pins.append(pin)
                continue
        runs.append((base, [pin]))
    return runs


def edge_picture(pins, edge, die_height, run):
    """A text picture of one vertical edge, north at the top."""
    lines = [f"{'y (um)':>9}   {edge} edge, {pins[0]['layer']}, facing {NEIGHBOURS[edge]} ({run})",
             f"{die_height:9,.2f}   die corner"]
    for base, group in reversed(runs_of(pins)):
        top, bottom = group[-1], group[0]
        lines.append(f"{top['y']:9,.2f} - {top['name']}")
        if len(group) > 2:
            low, high = split_name(bottom["name"])[1], split_name(top["name"])[1]
            pitch = (top["y"] - bottom["y"]) / (len(group) - 1)
            lines.append(f"{'':9}   | {base}[{high}:{low}], {len(group)} pins at {pitch:.2f} um")
        if len(group) > 1:
            lines.append(f"{bottom['y']:9,.2f} - {bottom['name']}")
    lines.append(f"{0.0:9,.2f}   die corner")
    return ["::", ""] + ["   " + line for line in lines] + [""]


# Supply taps

def read_taps(block):
    """TopMetal1 supply wires that reach the north or south die edge."""
    die = block.getDieArea()
    taps = []
    for name in SUPPLY_NETS:
        net = block.findNet(name)
        if net is None:
            stop(f"the design has no net {name}")
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                if box.isVia() or layer is None or layer.getName() != TAP_LAYER:
                    continue
                for edge, reaches in (("north", box.yMax() == die.yMax()), ("south", box.yMin() == die.yMin())):
                    if reaches:
                        taps.append({
                            "net": name,
                            "edge": edge,
                            "x0": microns(block, box.xMin()),
                            "x1": microns(block, box.xMax()),
                        })
    if not taps:
        stop(f"no {TAP_LAYER} supply wire reaches the north or south edge")
    return sorted(taps, key=lambda tap: (tap["x0"], tap["edge"] != "north"))


def check_tap_pins(block, taps):
    """Every tap end must be a pin of its net, and every pin a tap end."""
    pins = set()
    for name in SUPPLY_NETS:
        for bterm in block.findNet(name).getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    pins.add((name, round(microns(block, box.xMin()), 3), round(microns(block, box.xMax()), 3)))
    ends = {(tap["net"], round(tap["x0"], 3), round(tap["x1"], 3)) for tap in taps}
    if pins != ends:
        stop(f"the supply pins and the {TAP_LAYER} tap ends differ: {sorted(pins ^ ends)[:4]}")


def source_boxes(block, signoff, name):
    """The boxes that the sign-off's IR script feeds as the net's sources, in um."""
    script = signoff / "ir" / f"{name}.tcl"
    if not script.exists():
        stop(f"no {script}")
    line = next((line for line in script.read_text().splitlines() if line.startswith("set ::so::sources ")), None)
    if line is None:
        stop(f"{script} lists no sources")
    boxes = [(layer, *(microns(block, int(value)) for value in corners))
             for layer, *corners in SOURCE_BOX.findall(line)]
    if not boxes:
        stop(f"{script}: unparsed source list")
    return boxes


def tap_source(tap, boxes, die_height):
    """The source box of a tap: its strap's x span, at its own edge."""
    for layer, x0, y0, x1, y1 in boxes:
        if layer != TAP_LAYER or abs(x0 - tap["x0"]) > 1e-3 or abs(x1 - tap["x1"]) > 1e-3:
            continue
        if (tap["edge"] == "north") == (y0 + y1 > die_height):
            return (x0, y0, x1, y1)
    stop(f"{tap['net']} tap at x {tap['x0']:.3f} on the {tap['edge']} edge has no source box in the IR script")


def inside(box, x, y):
    x0, y0, x1, y1 = box
    return x0 - NODE_MATCH <= x <= x1 + NODE_MATCH and y0 - NODE_MATCH <= y <= y1 + NODE_MATCH


def tap_currents(block, taps, signoff):
    """Current into the grid at each tap, from the sign-off's IR solution at peak power."""
    needed = [signoff / "report.json", signoff / "ir" / "VDD.log"]
    needed += [signoff / "ir" / f"{name}.current.csv" for name in SUPPLY_NETS]
    for path in needed:
        if not path.exists():
            stop(f"no {path}")
    report = json.loads((signoff / "report.json").read_text())
    power_mw = report.get("figures", {}).get("power_mw")
    if power_mw is None:
        stop(f"{signoff}/report.json has no power_mw")
    log = (signoff / "ir" / "VDD.log").read_text()
    match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log)
    if match is None:
        stop(f"{signoff}/ir/VDD.log gives no supply voltage")
    volts = float(match.group(1))
    expected_ma = power_mw / volts

    # Sum the resistors that leave each tap's source box
    # The sign-off's source box can reach beyond the tap's pin into the strap, and then no node lies at
    # the pin's centre. So a tap's current is what the resistors with one end inside its box carry.
    die_height = microns(block, block.getDieArea().yMax())
    for name in SUPPLY_NETS:
        path = signoff / "ir" / f"{name}.current.csv"
        boxes = source_boxes(block, signoff, name)
        say(f"{name}: {len(boxes)} source boxes in {signoff / 'ir' / (name + '.tcl')}, reading {path}")
        rail = [tap for tap in taps if tap["net"] == name]
        for tap in rail:
            tap["source"] = tap_source(tap, boxes, die_height)
            tap["current_ma"] = 0.0
            tap["resistors"] = 0
        with open(path, newline="") as handle:
            for row in csv.reader(handle):
                if not row or row[0] == "Node0 Layer":
                    continue
                if len(row) != 7:
                    stop(f"{path}: unexpected line {','.join(row)}")
                if TAP_LAYER not in (row[0], row[3]):
                    continue
                ends = [(row[0] == TAP_LAYER, float(row[1]), float(row[2])),
                        (row[3] == TAP_LAYER, float(row[4]), float(row[5]))]
                for tap in rail:
                    within = [on_layer and inside(tap["source"], x, y) for on_layer, x, y in ends]
                    if within[0] != within[1]:
                        tap["current_ma"] += float(row[6]) * 1e3
                        tap["resistors"] += 1
        total = 0.0
        for tap in rail:
            if not tap["resistors"]:
                stop(f"{path}: no resistor leaves the source box of the {name} tap at x {tap['x0']:.3f}, "
                     f"{tap['edge']} edge")
            total += tap["current_ma"]
        say(f"{name}: {total:.2f} mA through {len(rail)} taps, {expected_ma:.2f} mA from "
            f"{power_mw:.2f} mW at {volts:.2f} V")
        if abs(total - expected_ma) > 0.01 * expected_ma:
            stop(f"{name}: the taps carry {total:.2f} mA, not the {expected_ma:.2f} mA of the power report")
    return power_mw, volts, expected_ma


def tap_table(taps, with_current, run):
    header = ["Net", "Edge", "x from (um)", "x to (um)", "Width (um)", "Layer"]
    if with_current:
        header += ["Peak (mA)", f"{POWER_FACTOR:g} x peak (mA)"]
    rows = []
    for tap in taps:
        row = [tap["net"], tap["edge"], f"{tap['x0']:,.3f}", f"{tap['x1']:,.3f}", f"{tap['x1'] - tap['x0']:.2f}",
               TAP_LAYER]
        if with_current:
            row += [f"{tap['current_ma']:.2f}", f"{tap['current_ma'] * POWER_FACTOR:.2f}"]
        rows.append(row)
    return table(f"Supply taps, west to east ({run})", header, rows)


# Scan chains

def follow(net, flops):
    """The scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    ends = []
    stack = [(net, False)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if re.fullmatch(r"scan_out\[\d+\]", bterm.getName()):
                ends.append(("port", bterm.getName(), inverted))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "A" and PASS_THROUGH.match(master):
                stack.append((inst.findITerm("X").getNet(), inverted))
            elif pin == "A" and INVERTER.match(master):
                stack.append((inst.findITerm("Y").getNet(), not inverted))
            elif pin == "SCD" and inst.getName() in flops:
                ends.append(("flop", inst, inverted))
    return ends


def trace_chains(block):
    flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    chains = []
    owner = {}
    for chain in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None:
            stop(f"the design has no port scan_in[{chain}]")
        net = bterm.getNet()
        members = []
        inverted = False
        while True:
            ends = follow(net, flops)
            where = members[-1].getName() if members else f"scan_in[{chain}]"
            if len(ends) != 1:
                stop(f"chain {chain} reaches {len(ends)} scan inputs or outputs after {where}")
            kind, target, flip = ends[0]
            inverted ^= flip
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    stop(f"chain {chain} ends on {target}")
                break
            if target.getName() in owner:
                stop(f"chain {chain} reaches {target.getName()}, already on chain {owner[target.getName()]}")
            owner[target.getName()] = chain
            members.append(target)
            net = target.findITerm("Q").getNet()
        say(f"chain {chain}: {len(members)} flops from scan_in[{chain}] to scan_out[{chain}]"
            f"{', inverted' if inverted else ''}")
        chains.append({"flops": [inst.getName().replace("\\", "") for inst in members], "inverted": inverted})
    missing = flops - set(owner)
    if missing:
        stop(f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[0]}")
    return chains


def chain_table(chains, run):
    rows = []
    for index, chain in enumerate(chains):
        rows.append([index, f"``scan_in[{index}]``", f"``scan_out[{index}]``", len(chain["flops"]),
                     "yes" if chain["inverted"] else "no",
                     f"``{chain['flops'][0]}``", f"``{chain['flops'][-1]}``"])
    return table(f"Scan chains ({run})", ["Chain", "In", "Out", "Flops", "Inverted", "First flop", "Last flop"], rows)


def write_order(chains, path, run):
    lines = [f"# tsa scan chain order, {run}, written by {SCRIPT}",
             "# chain, position from scan_in, flop instance", ""]
    for index, chain in enumerate(chains):
        lines += [f"{index},{position},{name}" for position, name in enumerate(chain["flops"])]
    Path(path).write_text("\n".join(lines) + "\n")
    say(f"wrote the order of {sum(len(chain['flops']) for chain in chains)} flops to {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--out", required=True, help="reStructuredText include to write")
    parser.add_argument("--run", required=True, help="run that made the database, for the header (e.g. 32)")
    parser.add_argument("--signoff", help="signoff's output folder of that run, for the current per tap")
    parser.add_argument("--scan-order", help="also write the scan order of every chain to this file")
    args = parser.parse_args()

    # Load the database
    if not Path(args.db).exists():
        stop(f"no database at {args.db}")
    say(f"reading {args.db}")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    die = block.getDieArea()
    die_width, die_height = microns(block, die.xMax()), microns(block, die.yMax())
    run = f"run {args.run}"

    # Read the pins
    pins = read_pins(block)
    edges = {edge: edge_pins(pins, edge) for edge in ("west", "east", "north", "south")}
    say(", ".join(f"{edge} {len(found)}" for edge, found in edges.items()) + " pins")
    if edges["south"]:
        stop(f"{len(edges['south'])} signal pins are on the south edge, which the tables do not cover")
    sizes = {(pin["across"], pin["along"]) for pin in pins}
    if len(sizes) != 1:
        stop(f"the pins have {len(sizes)} sizes, one expected")
    across, along = sizes.pop()

    # Read the taps
    taps = read_taps(block)
    check_tap_pins(block, taps)
    say(f"{len(taps)} tap ends on {TAP_LAYER}")
    power = None
    if args.signoff:
        power = tap_currents(block, taps, Path(args.signoff))

    # Trace the chains
    chains = trace_chains(block)
    if args.scan_order:
        write_order(chains, args.scan_order, run)

    # Write the include
    command = f"openroad -python -exit {SCRIPT} --db {args.db} --run {args.run}"
    if args.signoff:
        command += f" --signoff {args.signoff}"
    command += f" --out {args.out}"
    lines = [f".. Generated from the final database of {run} by: {command}", ""]
    lines += marked("outline", [
        f"The die is {die_width:,.2f} x {die_height:,.2f} um, with its origin at the south-west corner. "
        f"Every signal pin is a {across:.2f} x {along:.2f} um rectangle that reaches the die edge, "
        f"and the coordinate given is its centre along the edge ({run}).", ""])
    lines += marked("west-picture", edge_picture(edges["west"], "west", die_height, run))
    lines += marked("east-picture", edge_picture(edges["east"], "east", die_height, run))
    lines += marked("west-pins", pin_table(edges["west"], "west", run))
    lines += marked("east-pins", pin_table(edges["east"], "east", run))
    lines += marked("north-pins", pin_table(edges["north"], "north", run))
    tap_lines = tap_table(taps, power is not None, run)
    if power is not None:
        power_mw, volts, current_ma = power
        tap_lines = [
            f"At the sign-off's peak power of {power_mw:.1f} mW at {volts:.2f} V, each rail carries "
            f"{current_ma:.2f} mA, and {current_ma * POWER_FACTOR:.2f} mA at {POWER_FACTOR:g} times peak "
            f"power ({run}).", ""] + tap_lines
    lines += marked("taps", tap_lines)
    lines += marked("chains", chain_table(chains, run))
    Path(args.out).write_text("\n".join(lines))
    say(f"wrote {args.out}: {len(pins)} pins, {len(taps)} tap ends, {len(chains)} chains")


if __name__ == "__main__":
    main()
