#!/usr/bin/env python3
"""Abstract and netlists for the tsa hand-off."""

import argparse
import re
import sys
from pathlib import Path

from openroad import Design, Tech

GENERATOR = "flow/handoff_layout.py"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TAPS_PER_EDGE = 5


def say(message):
    print(f"handoff_layout.py: {message}", flush=True)


def fail(message):
    sys.exit(f"handoff_layout.py: FAIL {message}")


def micron(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def pin_blocks(text):
    """Each PIN block of the abstract, by name, in the order written."""
    return [(match.group(1), match.group(0))
            for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S)]


def antenna_lines(bterm):
    """Gate and diffusion area on the pin's net, for the chip's antenna check."""
    gate = diffusion = 0.0
    net = bterm.getNet()
    for iterm in net.getITerms() if net else []:
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        diffusion += sum(area for area, _ in mterm.getDiffArea())
    lines = []
    if diffusion > 0:
        lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;\n")
    if gate > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;\n")
        lines.append(f"      ANTENNAGATEAREA {gate:.4f} ;\n")
    return "".join(lines)


def edge_of(box, die):
    """The die edge that a pin shape stands on, or None."""
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return None


def merged(intervals):
    """Overlapping (start, end, depth) intervals joined, each keeping its deepest cut."""
    result = []
    for start, end, depth in sorted(intervals):
        if result and start <= result[-1][1]:
            last = result[-1]
            result[-1] = (last[0], max(last[1], end), max(last[2], depth))
        else:
            result.append((start, end, depth))
    return result


def band(intervals, low, high, depth):
    """Blocked pieces of an edge band as (along_start, along_end, depth_from, depth_to) from the edge."""
    pieces = []
    at = low
    for start, end, cut in intervals:
        if start < low or end > high:
            return None
        if start > at:
            pieces.append((at, start, 0, depth))
        if cut < depth:
            pieces.append((start, end, cut, depth))
        at = end
    if at < high:
        pieces.append((at, high, 0, depth))
    return pieces


def obstructions(cuts, die):
    """Rectangles that cover the die except the cut-outs, which all stand on its edges."""
    depth = {edge: max([cut[2] for cut in cuts[edge]], default=0) for edge in cuts}
    x0, y0, x1, y1 = die.xMin(), die.yMin(), die.xMax(), die.yMax()
    rects = [(x0 + depth["west"], y0 + depth["south"], x1 - depth["east"], y1 - depth["north"])]
    spans = {"north": (x0, x1), "south": (x0, x1),
             "west": (y0 + depth["south"], y1 - depth["north"]),
             "east": (y0 + depth["south"], y1 - depth["north"])}
    for edge, edge_cuts in cuts.items():
        if not edge_cuts:
            continue
        pieces = band(merged(edge_cuts), *spans[edge], depth[edge])
        if pieces is None:
            return None
        for start, end, near, far in pieces:
            if edge == "north":
                rects.append((start, y1 - far, end, y1 - near))
            elif edge == "south":
                rects.append((start, y0 + near, end, y0 + far))
            elif edge == "west":
                rects.append((x0 + near, start, x0 + far, end))
            else:
                rects.append((x1 - far, start, x1 - near, end))
    return [rect for rect in rects if rect[0] < rect[2] and rect[1] < rect[3]]


def check_supplies(block, die, dbu):
    """Ten TopMetal1 taps per rail, five on the north edge and five on the south."""
    for name, use in SUPPLIES.items():
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getSigType() != use:
            fail(f"the database has no {use} port {name}")
        sides = {"north": 0, "south": 0}
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                edge = edge_of(box, die)
                if layer != "TopMetal1" or edge not in sides:
                    fail(f"{name} has a pin shape on {layer} at the {edge or 'inside'} of the die")
                sides[edge] += 1
        say(f"{name}: {sides['north']} taps on the north edge and {sides['south']} on the south")
        if sides != {"north": TAPS_PER_EDGE, "south": TAPS_PER_EDGE}:
            fail(f"{name} must have {TAPS_PER_EDGE} taps on each of the north and south edges")


def write_abstract(design, block, out, top_layer):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    tech = block.getDataBase().getTech()

    # Start from the tool's abstract
    raw = out / "tsa_abstract_raw.lef"
    design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {{{raw}}}")
    text = raw.read_text()
    pins = pin_blocks(text)
    head = text[:text.index("  PIN ")]
    if not re.search(r"CLASS BLOCK ;", head) or not re.search(r"SIZE \S+ BY \S+ ;", head):
        fail(f"{raw} has no block class or size")

    # Keep every pin where it is, with its antenna figures
    check_supplies(block, die, dbu)
    signals = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in SUPPLIES.values()]
    names = [name for name, _ in pins]
    missing = sorted(set(signals + list(SUPPLIES)) - set(names))
    if missing:
        fail(f"the abstract has no pin for {', '.join(missing[:5])}")
    body = ""
    for name, block_text in pins:
        bterm = block.findBTerm(name)
        if name in SUPPLIES:
            if f"USE {SUPPLIES[name]} ;" not in block_text:
                fail(f"{name} is not written as USE {SUPPLIES[name]}")
        else:
            block_text = block_text.replace("    USE SIGNAL ;\n", "    USE SIGNAL ;\n" + antenna_lines(bterm), 1)
        body += block_text

    # Cut pin access out of a full cover on every routing layer up to the top one
    # Each cut-out is the pin shape widened by one track pitch on either side along the edge, so that
    # a wire of the pin's own width can land on it from outside the die.
    layers = []
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING":
            layers.append(layer)
            if layer.getName() == top_layer:
                break
    else:
        fail(f"the technology has no routing layer {top_layer}")
    cuts = {layer.getName(): {"north": [], "south": [], "west": [], "east": []} for layer in layers}
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer.getName() not in cuts:
                    fail(f"{bterm.getName()} has a pin shape on {layer.getName()}, above {top_layer}")
                edge = edge_of(box, die)
                if edge is None:
                    fail(f"{bterm.getName()} has a pin shape away from the die edge")
                pitch = layer.getPitch()
                if edge in ("north", "south"):
                    depth = box.yMax() - box.yMin()
                    cut = (max(box.xMin() - pitch, die.xMin()), min(box.xMax() + pitch, die.xMax()), depth)
                else:
                    depth = box.xMax() - box.xMin()
                    cut = (max(box.yMin() - pitch, die.yMin()), min(box.yMax() + pitch, die.yMax()), depth)
                cuts[layer.getName()][edge].append(cut)
    obs = "  OBS\n"
    counts = []
    for layer in layers:
        rects = obstructions(cuts[layer.getName()], die)
        if rects is None:
            fail(f"a pin access on {layer.getName()} runs into a corner of the die")
        obs += f"    LAYER {layer.getName()} ;\n"
        for rect in rects:
            obs += "     RECT  " + " ".join(micron(value, dbu) for value in rect) + " ;\n"
        cut_count = sum(len(edge_cuts) for edge_cuts in cuts[layer.getName()].values())
        counts.append(f"{layer.getName()} {len(rects)} rectangles around {cut_count} pin accesses")
    obs += "  END\n"

    lef = out / "tsa.lef"
    header = f"# Generated by {GENERATOR} from the final database; do not edit\n"
    lef.write_text(header + head + body + obs + "END tsa\nEND LIBRARY\n")
    raw.unlink()

    # Read the abstract back as the chip will
    design.evalTclString(f"read_lef {{{lef}}}")
    master = block.getDataBase().findMaster("tsa")
    if master is None or master.getWidth() != die.dx() or master.getHeight() != die.dy():
        fail(f"{lef} does not read back as a block of the die's size")
    if len(master.getMTerms()) != len(signals) + len(SUPPLIES):
        fail(f"{lef} reads back with {len(master.getMTerms())} pins")
    for line in counts:
        say(f"obstruction on {line}")
    say(f"wrote {lef} with {len(signals)} signal pins and {len(SUPPLIES)} supply pins")


def write_netlists(design, block, out):
    # Leave out cells without a signal pin (fill), which have no devices
    physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                       if all(mterm.getSigType() in ("POWER", "GROUND") for mterm in inst.getMaster().getMTerms())})
    say(f"netlists leave out {', '.join(physical) or 'no cell'}")
    remove = " ".join(physical)
    netlist = out / "tsa.v"
    supplied = out / "tsa_pg.v"
    design.evalTclString(f"write_verilog -remove_cells {{{remove}}} {{{netlist}}}")
    design.evalTclString(f"write_verilog -include_pwr_gnd -remove_cells {{{remove}}} {{{supplied}}}")
    for path in (netlist, supplied):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} was not written")
        say(f"wrote {path}, {path.stat().st_size / 1e6:.1f} MB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--out", required=True, help="hand-off build folder")
    parser.add_argument("--top-layer", default="TopMetal1", help="highest routing layer of the block")
    args = parser.parse_args()

    if not Path(args.db).is_file():
        fail(f"{args.db} does not exist")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    say(f"reading {args.db}")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    if block.getName() != "tsa":
        fail(f"the database holds {block.getName()}, not tsa")

    # Unescape hierarchical names as the sign-off's extraction does, so that netlist and SPEF agree
    renamed = 0
    for item in list(block.getInsts()) + list(block.getNets()):
        if "\\/" in item.getName():
            item.rename(item.getName().replace("\\/", "/"))
            renamed += 1
    say(f"unescaped {renamed} instance and net names")

    write_abstract(design, block, out, args.top_layer)
    write_netlists(design, block, out)


if __name__ == "__main__":
    main()
