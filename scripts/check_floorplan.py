#!/usr/bin/env python3
"""Floorplan and scan check for tsa."""

import argparse
import json
import re
import sys
from pathlib import Path

import odb

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.8
ASPECT_TOLERANCE = 0.05
CHANNEL = 100.0
MAX_PIN_SIDE_KEEPOUT = 20.0
CHAIN_COUNT = 8
TOP_LAYER = "TopMetal1"
BOTTOM_SIGNAL_LAYER = "Metal2"
CHIP_LAYERS = ("TopVia2", "TopMetal2")

# Port sides as the specification gives them
NORTH_PORTS = ["clk", "rst_n", "tck", "tms", "tdi", "trst_n", "tdo", "tdo_en", "scan_en", "test_mode"]
TEST_PORTS = ["tck", "tms", "tdi", "trst_n", "tdo", "tdo_en", "scan_en", "test_mode"]


def side_of_port(name):
    if name.startswith("s_axis_"):
        return "west"
    if name.startswith("m_axis_"):
        return "east"
    if name in NORTH_PORTS or re.match(r"scan_(in|out)\[\d+\]$", name):
        return "north"
    return None


def read_tcl_settings(path):
    """Read the generator's 'set name value' lines and brace lists."""
    settings = {}
    text = Path(path).read_text()
    for name, value in re.findall(r"^set (\w+) (\{[^\n]*\}$|\{.*?^\}|\S+)", text, re.S | re.M):
        if value.startswith("{"):
            inner = value[1:-1]
            items = re.findall(r"\{([^{}]*)\}", inner)
            settings[name] = [item.split() for item in items] if items else inner.split()
        else:
            settings[name] = value
    return settings


def read_make_setting(path, name):
    for line in Path(path).read_text().splitlines():
        match = re.match(rf"^export {name}\s*\??=\s*(\S+)", line)
        if match:
            return match.group(1)
    return None


class Report:
    def __init__(self):
        self.failed = []
        self.current = None

    def start(self, name):
        self.current = name
        print(f"check_floorplan.py: {name}")

    def info(self, message):
        print(f"  {message}")

    def fail(self, message):
        print(f"  FAIL {message}")
        if self.current not in self.failed:
            self.failed.append(self.current)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def cell_area(block):
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return area


def macro_area(block):
    return sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight())
               for i in block.getInsts() if i.getMaster().isBlock())


def planned_label(inst, settings):
    """The floorplan entry of a macro, found by master and wrapper instance."""
    for master, stem, index, x, y, orient in settings["tsa_macros"]:
        label = stem if index == "-" else f"{stem}{index}"
        if inst.getMaster().getName() == master and inst.getName().startswith(label + "/"):
            return label, orient
    return None, None


def check_outline(block, report):
    report.start("outline")
    x0, y0, x1, y1 = box_um(block, block.getCoreArea())
    aspect = (x1 - x0) / (y1 - y0)
    report.info(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.3f}")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        report.fail(f"aspect {aspect:.3f} is not {ASPECT} +/- {ASPECT_TOLERANCE}")


def check_utilization(block, settings, report):
    report.start("utilization")
    x0, y0, x1, y1 = box_um(block, block.getCoreArea())
    core = (x1 - x0) * (y1 - y0)
    macros = macro_area(block)
    planned = 100.0 * (float(settings["tsa_planned_cell_area"]) + macros) / core
    placed = 100.0 * (cell_area(block) + macros) / core
    report.info(f"planned: cells with allowances {float(settings['tsa_planned_cell_area']):.0f} um2 "
                f"+ macros {macros:.0f} um2 over core {core:.0f} um2 = {planned:.1f}%")
    report.info(f"placed: cells and macros without fill over core = {placed:.1f}%")
    if abs(planned - UTILIZATION) > UTILIZATION_TOLERANCE:
        report.fail(f"planned utilization {planned:.1f}% is not {UTILIZATION} +/- {UTILIZATION_TOLERANCE}")
    if placed > UTILIZATION + UTILIZATION_TOLERANCE:
        report.fail(f"placed utilization {placed:.1f}% is above {UTILIZATION}%")


def pin_side(block, inst):
    x0, y0, x1, y1 = box_um(block, inst.getBBox())
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        bx0, by0, bx1, by1 = box_um(block, iterm.getBBox())
        xs.append((bx0 + bx1) / 2)
        ys.append((by0 + by1) / 2)
    cx, cy = sum(xs) / len(xs), sum(ys) / len(ys)
    distances = {"south": cy - y0, "north": y1 - cy, "west": cx - x0, "east": x1 - cx}
    return min(distances, key=distances.get)


def free_space(block, inst, side, macros):
    """Distance from a macro edge to the next macro or the core edge in front of it."""
    x0, y0, x1, y1 = box_um(block, inst.getBBox())
    cx0, cy0, cx1, cy1 = box_um(block, block.getCoreArea())
    free = {"south": y0 - cy0, "north": cy1 - y1, "west": x0 - cx0, "east": cx1 - x1}[side]
    for other in macros:
        if other is inst:
            continue
        ox0, oy0, ox1, oy1 = box_um(block, other.getBBox())
        overlap_x = min(x1, ox1) > max(x0, ox0)
        overlap_y = min(y1, oy1) > max(y0, oy0)
        if side == "south" and overlap_x and oy1 <= y0:
            free = min(free, y0 - oy1)
        elif side == "north" and overlap_x and oy0 >= y1:
            free = min(free, oy0 - y1)
        elif side == "west" and overlap_y and ox1 <= x0:
            free = min(free, x0 - ox1)
        elif side == "east" and overlap_y and ox0 >= x1:
            free = min(free, ox0 - x1)
    return free


def pin_side_keepout(block, inst, side, hard):
    """Depth of the hard blockage that covers the whole pin edge, 0 when none does."""
    x0, y0, x1, y1 = box_um(block, inst.getBBox())
    depth = 0.0
    for bx0, by0, bx1, by1 in hard:
        if bx0 > x0 + 1e-3 or bx1 < x1 - 1e-3:
            continue
        if side == "south" and abs(by1 - y0) < 1e-3:
            depth = max(depth, by1 - by0)
        elif side == "north" and abs(by0 - y1) < 1e-3:
            depth = max(depth, by1 - by0)
    return depth


def check_macros(block, settings, report):
    report.start("macro orientation")
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    report.info(f"{len(macros)} macros, {len(settings['tsa_macros'])} planned")
    if len(macros) != len(settings["tsa_macros"]):
        report.fail(f"{len(macros)} macros in the design, {len(settings['tsa_macros'])} planned")
    sides = {}
    for inst in macros:
        label, orient = planned_label(inst, settings)
        if label is None:
            report.fail(f"{inst.getName()} is not in the floorplan")
            continue
        side = pin_side(block, inst)
        free = free_space(block, inst, side, macros)
        sides[inst.getName()] = side
        report.info(f"{label:16s} {inst.getOrient()} pins {side}, {free:.1f} um free in front")
        if inst.getOrient() != orient:
            report.fail(f"{label} is {inst.getOrient()}, planned {orient}")
        if side not in ("north", "south"):
            report.fail(f"{label} has its pins on the {side} edge")
        elif free < CHANNEL - 0.5:
            report.fail(f"{label} faces only {free:.1f} um of channel on its pin side")
    return macros, sides


def check_keepouts(block, settings, macros, sides, report):
    report.start("keep-outs")
    hard = [box_um(block, b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    soft = [box_um(block, b.getBBox()) for b in block.getBlockages() if b.isSoft()]
    report.info(f"{len(hard)} hard and {len(soft)} soft blockages")
    for inst in macros:
        side = sides.get(inst.getName())
        if side not in ("north", "south"):
            continue
        depth = pin_side_keepout(block, inst, side, hard)
        if depth <= 0.0:
            report.fail(f"{inst.getName()} has no keep-out along its pin edge")
        elif depth > MAX_PIN_SIDE_KEEPOUT:
            report.fail(f"{inst.getName()} keeps {depth:.1f} um clear on its pin side, "
                        f"more than {MAX_PIN_SIDE_KEEPOUT}")

    # Each narrow gap between two macros of a row is kept free of general logic
    rows = {}
    for inst in macros:
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        rows.setdefault(round(y0, 3), []).append((x0, x1, y1))
    gaps = 0
    for y0, members in rows.items():
        members.sort()
        for (_, west_x1, y1), (east_x0, _, _) in zip(members, members[1:]):
            if east_x0 - west_x1 >= CHANNEL:
                continue
            gaps += 1
            if not any(sx0 <= west_x1 + 1e-3 and sx1 >= east_x0 - 1e-3 and sy0 <= y0 + 1e-3
                       and sy1 >= y1 - 1e-3 for sx0, sy0, sx1, sy1 in soft):
                report.fail(f"the gap between the macros at y {y0:.2f} has no soft blockage")
    report.info(f"{gaps} gaps between macros in a row")


def check_pins(block, report):
    report.start("pin sides")
    dx0, dy0, dx1, dy1 = box_um(block, block.getDieArea())
    macros = [box_um(block, i.getBBox()) for i in block.getInsts() if i.getMaster().isBlock()]
    rows_west = min(x0 for x0, y0, x1, y1 in macros if x1 > (dx0 + dx1) / 2)
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            report.fail(f"{name} has no pin shape")
            continue
        bx0, by0, bx1, by1 = box_um(block, boxes[0])
        edges = {"west": bx0 - dx0, "east": dx1 - bx1, "south": by0 - dy0, "north": dy1 - by1}
        edge = min(edges, key=edges.get)
        counts[edge] = counts.get(edge, 0) + 1
        expected = side_of_port(name)
        if edges[edge] > 1.0:
            report.fail(f"{name} is not on the die edge")
        if expected is None:
            report.fail(f"{name} has no side in the specification")
        elif edge != expected:
            report.fail(f"{name} is on the {edge} edge, specified {expected}")
        elif name == "clk" and not rows_west - 60.0 <= (bx0 + bx1) / 2 <= rows_west:
            report.fail(f"clk at x {bx0:.1f} is not above the gap west of the macro rows at {rows_west:.1f}")
        elif (name in TEST_PORTS or name.startswith("scan_")) and bx1 > rows_west:
            report.fail(f"{name} at x {bx0:.1f} is not in the west part of the north edge")
    report.info(", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))


def net_loads(net):
    return [i for i in net.getITerms() if i.isInputSignal()]


def is_buffer(inst):
    return re.match(r"sg13g2_buf_\d+$", inst.getMaster().getName()) is not None


def functional_loads(net):
    """Input pins other than SCD that a net reaches through buffers."""
    loads = []
    for iterm in net_loads(net):
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD":
            continue
        if is_buffer(inst):
            output = inst.findITerm("X").getNet()
            if output is not None:
                loads.extend(functional_loads(output))
        else:
            loads.append(iterm)
    return loads


def scan_successors(net):
    """SCD pins and output ports that a net reaches through buffers."""
    pins, ports = [], [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
    for iterm in net_loads(net):
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD":
            pins.append(inst)
        elif is_buffer(inst):
            more_pins, more_ports = scan_successors(inst.findITerm("X").getNet())
            pins += more_pins
            ports += more_ports
    return pins, ports


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            return None
        cell = drivers[0].getInst()
        master = cell.getMaster().getName()
        if re.match(r"sg13g2_(buf|inv)_\d+$", master):
            net = cell.findITerm("A").getNet()
        elif re.match(r"sg13g2_s?lgcp_\d+$", master):
            net = cell.findITerm("CLK").getNet()
        else:
            return None
    return None


def check_scan(block, report):
    report.start("scan chains")
    flops = [i for i in block.getInsts() if re.match(r"sg13g2_s?df", i.getMaster().getName())]
    scan = {i.getName(): i for i in flops if i.findITerm("SCD") is not None}
    plain = [i for i in flops if i.findITerm("SCD") is None]
    for inst in plain:
        if clock_root(inst) != "tck":
            report.fail(f"{inst.getName()} is a plain flop on {clock_root(inst)}, not on a chain")
    for inst in scan.values():
        if clock_root(inst) != "clk":
            report.fail(f"scan flop {inst.getName()} is clocked from {clock_root(inst)}")
    report.info(f"{len(scan)} scan flops, {len(plain)} plain flops on tck")

    lengths, on_chain = [], set()
    for chain in range(CHAIN_COUNT):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            report.fail(f"scan_in[{chain}] is missing or unconnected")
            lengths.append(0)
            continue
        pins, ports = scan_successors(bterm.getNet())
        length, last = 0, None
        while len(pins) == 1:
            inst = pins[0]
            if inst.getName() in on_chain:
                report.fail(f"chain {chain} loops at {inst.getName()}")
                break
            on_chain.add(inst.getName())
            length += 1
            last = inst
            pins, ports = scan_successors(inst.findITerm("Q").getNet())
        if f"scan_out[{chain}]" not in ports or pins:
            report.fail(f"chain {chain} stops after {length} flops without reaching scan_out[{chain}]")
        lengths.append(length)
        if last is not None:
            functional = functional_loads(last.findITerm("Q").getNet())
            if len(functional) == 1 and functional[0].getMTerm().getName() == "D":
                report.fail(f"chain {chain} ends on {last.getName()}, which feeds only one flop, "
                            "as a synchronizer's first stage does")
    report.info(f"chain lengths {lengths}")
    missing = set(scan) - on_chain
    if missing:
        report.fail(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > max(2, 0.02 * max(lengths)):
        report.fail(f"chain lengths differ by {max(lengths) - min(lengths)}")


def check_layers(block, config, report):
    report.start("routing layers")
    top = read_make_setting(config, "MAX_ROUTING_LAYER")
    bottom = read_make_setting(config, "MIN_ROUTING_LAYER")
    report.info(f"MIN_ROUTING_LAYER = {bottom}, MAX_ROUTING_LAYER = {top}")
    if top != TOP_LAYER:
        report.fail(f"the flow routes up to {top}, not {TOP_LAYER}")
    if bottom != BOTTOM_SIGNAL_LAYER:
        report.fail(f"the flow routes signals from {bottom}, not {BOTTOM_SIGNAL_LAYER}")
    tech = block.getDataBase().getTech()
    highest = tech.findLayer(TOP_LAYER).getRoutingLevel()
    if block.getMaxRoutingLayer() > highest:
        report.fail(f"the database allows routing above {TOP_LAYER}")
    used = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    used.update(b.getTechLayer().getName() for b in via.getBoxes())
                else:
                    used.add(box.getTechLayer().getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            used.update(box.getTechLayer().getName() for box in bpin.getBoxes())
    report.info(f"supply and pin layers: {', '.join(sorted(used))}")
    for layer in CHIP_LAYERS:
        if layer in used:
            report.fail(f"the design uses {layer}, which belongs to the chip")


def find_macro(block, label):
    return next(i for i in block.getInsts()
                if i.getMaster().isBlock() and i.getName().startswith(label + "/"))


def mutate(block, case):
    """Apply a bad-input case to the loaded design."""
    dbu = block.getDbUnitsPerMicron()
    kind = case["mutation"]
    print(f"check_floorplan.py: applying {kind} from the bad case")
    if kind == "move_pin":
        bterm = block.findBTerm(case["pin"])
        die = block.getDieArea()
        bpin = bterm.getBPins()[0]
        box = bpin.getBoxes()[0]
        layer, width, length = box.getTechLayer(), box.getDX(), box.getDY()
        y = (box.yMin() + box.yMax()) // 2
        odb.dbBPin.destroy(bpin)
        bpin = odb.dbBPin.create(bterm)
        odb.dbBox.create(bpin, layer, die.xMin(), y - width // 2, die.xMin() + length, y + width // 2)
        bpin.setPlacementStatus("FIRM")
    elif kind == "flip_macro":
        inst = find_macro(block, case["macro"])
        inst.setPlacementStatus("PLACED")
        inst.setOrient(case["orient"])
        inst.setPlacementStatus("FIRM")
    elif kind == "remove_keepout":
        inst = find_macro(block, case["macro"])
        bbox = inst.getBBox()
        for blockage in list(block.getBlockages()):
            box = blockage.getBBox()
            if not blockage.isSoft() and box.xMin() == bbox.xMin() and box.xMax() == bbox.xMax() \
                    and (box.yMax() == bbox.yMin() or box.yMin() == bbox.yMax()):
                odb.dbBlockage.destroy(blockage)
    elif kind == "break_chain":
        inst = block.findInst(case["flop"]) if case.get("flop") else None
        if inst is None:
            inst = sorted((i for i in block.getInsts() if i.findITerm("SCD") is not None
                           and i.findITerm("SCD").getNet() is not None), key=lambda i: i.getName())[0]
        inst.findITerm("SCD").disconnect()
        print(f"check_floorplan.py: disconnected {inst.getName()}/SCD")
    elif kind == "synchronizer_end":
        # Leave the last flop of chain 0 driving one other flop's D and its scan path
        pins, _ = scan_successors(block.findBTerm("scan_in[0]").getNet())
        last, seen = None, set()
        while len(pins) == 1 and pins[0].getName() not in seen:
            last = pins[0]
            seen.add(last.getName())
            pins, _ = scan_successors(last.findITerm("Q").getNet())
        net = last.findITerm("Q").getNet()
        for iterm in functional_loads(net):
            iterm.disconnect()
        target = block.findInst(case["flop"])
        target.findITerm("D").disconnect()
        target.findITerm("D").connect(net)
        print(f"check_floorplan.py: {last.getName()} now feeds only {target.getName()}/D")
    elif kind == "shrink_core":
        core = block.getCoreArea()
        cut = int(round(case["west_um"] * dbu))
        block.setCoreArea(odb.Rect(core.xMin() + cut, core.yMin(), core.xMax(), core.yMax()))
    elif kind == "chip_layer":
        tech = block.getDataBase().getTech()
        block.setMaxRoutingLayer(tech.findLayer("TopMetal2").getRoutingLevel())
    else:
        sys.exit(f"check_floorplan.py: unknown mutation {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="placed database")
    parser.add_argument("--floorplan", required=True, help="tsa_floorplan.tcl from flow/floorplan.py")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--case", help="folder of a bad-input case; the checks it names must fail")
    args = parser.parse_args()

    for path in (args.db, args.floorplan, args.config):
        if not Path(path).exists():
            sys.exit(f"check_floorplan.py: {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    print(f"check_floorplan.py: reading {args.db}")
    settings = read_tcl_settings(args.floorplan)

    case = None
    if args.case:
        case = json.loads((Path(args.case) / "case.json").read_text())
        mutate(block, case)

    report = Report()
    check_outline(block, report)
    check_utilization(block, settings, report)
    macros, sides = check_macros(block, settings, report)
    check_keepouts(block, settings, macros, sides, report)
    check_pins(block, report)
    check_scan(block, report)
    check_layers(block, args.config, report)

    if case is not None:
        expected = case["fails"]
        print(f"check_floorplan.py: failed {report.failed}, the case expects {expected}")
        sys.exit(0 if sorted(report.failed) == sorted(expected) else 1)
    if report.failed:
        print(f"check_floorplan.py: FAILED {', '.join(report.failed)}")
        sys.exit(1)
    print("check_floorplan.py: all checks passed")


if __name__ == "__main__":
    main()
