#!/usr/bin/env python3
"""Floorplan generator for tsa."""

import argparse
import math
import re
import sys
from pathlib import Path

TARGET_UTILIZATION = 0.53
ASPECT_RATIO = 1.8

# Row and track grid of the kit
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
VERTICAL_TRACK = 0.48
HORIZONTAL_TRACK = 0.42
MANUFACTURING_GRID = 0.005

# Pin shape across and along the edge
PIN_WIDTH = 0.20
PIN_LENGTH = 0.80

# Space between die and core, two rows high and a whole number of sites wide
MARGIN_X = 16 * SITE_WIDTH
MARGIN_Y = 2 * ROW_HEIGHT

# Macro rows and channels
MACRO_GAP = 140.0
CHANNEL = 100.0
PIN_SIDE_KEEPOUT = 10.0
SIDE_HALO = 2.0
MOUTH_DEPTH = 40.0
MIN_CENTRE_BAND = 150.0
MIN_WEST_COLUMN = 400.0

CAPTURE_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
COEF_MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Allowances for cells that synthesis does not make
HOLD_DELAY_CELLS = 1600
HOLD_DELAY_MASTER = "sg13g2_dlygate4sd3_1"
TREE_AND_REPAIR = 0.20
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

# TopMetal1 straps: pairs spread evenly, every fifth pair a tap pair
STRAP_PAIRS = 25
TAPS_PER_EDGE = 5
STRAP_WIDTH = 4.0
STRAP_GAP = 6.0
TAP_WIDTH = 30.0
TAP_GAP = 10.0


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(
            r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M
        ):
            sizes[name] = (float(width), float(height))
    return sizes


def read_cell_counts(stat_path):
    """Cell counts of the whole design from the last table of a Yosys stat report."""
    text = Path(stat_path).read_text()
    start = text.rfind("Count including submodules")
    if start < 0:
        start = text.rfind("=== ")
    if start < 0:
        sys.exit(f"floorplan.py: {stat_path} holds no statistics table")
    counts = {}
    for line in text[start:].splitlines():
        match = re.match(r"^\s+(\d+)\s+\S+\s+((?:sg13g2|RM_IHPSG13)\w+)\s*$", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
    if not counts:
        sys.exit(f"floorplan.py: no cell counts found in {stat_path}")
    return counts


def size_core(counts, sizes, log):
    def area(name):
        if name not in sizes:
            sys.exit(f"floorplan.py: no LEF size for {name}")
        width, height = sizes[name]
        return width * height

    macro_area = sum(n * area(m) for m, n in counts.items() if m.startswith("RM_"))
    buffers = sum(n for m, n in counts.items() if re.match(r"sg13g2_buf_\d+$", m))
    cells = sum(n for m, n in counts.items() if m.startswith("sg13g2_"))
    logic_area = sum(
        n * area(m)
        for m, n in counts.items()
        if m.startswith("sg13g2_") and not re.match(r"sg13g2_buf_\d+$", m)
    )
    flops = {m: n for m, n in counts.items() if re.match(r"sg13g2_s?df", m)}
    scan_area = 0.0
    for master, number in flops.items():
        if master.startswith("sg13g2_sdf"):
            continue
        if master not in SCAN_TWINS:
            sys.exit(f"floorplan.py: flop {master} has no scan twin")
        scan_area += number * (area(SCAN_TWINS[master]) - area(master))
    hold_area = HOLD_DELAY_CELLS * area(HOLD_DELAY_MASTER)
    repair_area = TREE_AND_REPAIR * (logic_area + scan_area)
    cell_area = logic_area + scan_area + hold_area + repair_area
    core_area = (cell_area + macro_area) / TARGET_UTILIZATION

    log(f"synthesis: {cells} cells, {buffers} of them buffers that the floorplan removes")
    log(f"  logic without buffers      {logic_area:12.0f} um2  ({cells - buffers} cells)")
    log(f"  scan replacement           {scan_area:12.0f} um2  ({sum(flops.values())} flops)")
    log(f"  hold delay cells           {hold_area:12.0f} um2  ({HOLD_DELAY_CELLS} x {HOLD_DELAY_MASTER})")
    log(f"  tree and repair buffers    {repair_area:12.0f} um2  ({TREE_AND_REPAIR:.0%} of logic and scan)")
    log(f"  standard cells, planned    {cell_area:12.0f} um2")
    log(f"  macros                     {macro_area:12.0f} um2")
    log(f"core = (cells + macros) / {TARGET_UTILIZATION} = {core_area:.0f} um2")
    return cell_area, macro_area, core_area, hold_area


def plan(counts, sizes, log):
    cell_area, macro_area, core_area, hold_area = size_core(counts, sizes, log)

    # Round the height to whole rows and the width to whole sites
    height = snap(math.sqrt(core_area / ASPECT_RATIO), ROW_HEIGHT)
    width = snap(core_area / height, SITE_WIDTH)
    utilization = (cell_area + macro_area) / (width * height)
    log(f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}, "
        f"utilization {utilization:.1%} with the allowances")

    core = (MARGIN_X, MARGIN_Y, round(MARGIN_X + width, 4), round(MARGIN_Y + height, 4))
    die = (0.0, 0.0, round(core[2] + MARGIN_X, 4), round(core[3] + MARGIN_Y, 4))
    plan_data = {
        "die": die,
        "core": core,
        "planned_cell_area": round(cell_area, 1),
        "hold_area": round(hold_area, 1),
        "macro_area": round(macro_area, 1),
    }
    place_macros(plan_data, sizes, log)
    place_pins(plan_data, log)
    place_straps(plan_data, log)
    return plan_data


def place_macros(plan_data, sizes, log):
    core_x0, core_y0, core_x1, core_y1 = plan_data["core"]
    bank_width, bank_height = sizes[CAPTURE_MACRO]
    coef_width, coef_height = sizes[COEF_MACRO]

    # Put every macro on the site and row grid so that rows end cleanly at its edges
    def column(x):
        return round(core_x0 + snap_down(x - core_x0, SITE_WIDTH), 4)

    def row_below(y):
        return round(core_y0 + snap_down(y - core_y0, ROW_HEIGHT), 4)

    def row_above(y):
        return round(core_y0 + snap_up(y - core_y0, ROW_HEIGHT), 4)

    # Stack rows of two against the east edge, pins facing a channel or the centre band
    right_x = column(core_x1 - bank_width)
    left_x = column(right_x - MACRO_GAP - bank_width)
    south_1 = core_y0
    south_2 = row_above(south_1 + bank_height + CHANNEL)
    south_3 = row_above(south_2 + bank_height + CHANNEL)
    north_1 = row_below(core_y1 - bank_height)
    north_2 = row_below(north_1 - CHANNEL - bank_height)
    rows = [
        ("N1", "capture_bank", (0, 1), "R0", north_1),
        ("N2", "capture_bank", (2, 3), "R0", north_2),
        ("S3", "capture_bank", (4, 5), "MX", south_3),
        ("S2", "capture_bank", (6, 7), "MX", south_2),
        ("S1", "chip_seq_bank", (0, 1), "MX", south_1),
    ]
    macros = []
    for row, name, (west, east), orient, y in rows:
        for index, x in ((west, left_x), (east, right_x)):
            macros.append({"master": CAPTURE_MACRO, "name": name, "index": index, "row": row,
                           "x": x, "y": y, "orient": orient,
                           "width": bank_width, "height": bank_height})

    # Put the coefficient memory in the south-west corner, pins up towards the lanes
    macros.append({"master": COEF_MACRO, "name": "coef_mem", "index": None, "row": "SW",
                   "x": core_x0, "y": core_y0, "orient": "MX",
                   "width": coef_width, "height": coef_height})

    centre_low = south_3 + bank_height
    centre_high = north_2
    west_column = left_x - core_x0
    log(f"macro rows from x {left_x:.2f} ({right_x + bank_width - left_x:.2f} um wide), "
        f"west column {west_column:.1f} um, centre band {centre_high - centre_low:.1f} um")
    if centre_high - centre_low < MIN_CENTRE_BAND:
        sys.exit(f"floorplan.py: centre band below {MIN_CENTRE_BAND} um")
    if west_column < MIN_WEST_COLUMN:
        sys.exit(f"floorplan.py: west column below {MIN_WEST_COLUMN} um")

    # Keep cells off the pin side for the pin escapes
    hard, soft = [], []
    for macro in macros:
        x0, y0 = macro["x"], macro["y"]
        x1, y1 = x0 + macro["width"], y0 + macro["height"]
        if macro["orient"] == "R0":
            hard.append((x0, round(y0 - PIN_SIDE_KEEPOUT, 4), x1, y0))
        else:
            hard.append((x0, y1, x1, round(y1 + PIN_SIDE_KEEPOUT, 4)))

    # Keep general logic out of the gap between the two macros of a row
    for _, _, _, _, y in rows:
        soft.append((left_x + bank_width, y, right_x, round(y + bank_height, 4)))

    # Keep it out of the channel mouths on the west side too
    channels = [
        (round(south_1 + bank_height, 4), south_2),
        (round(south_2 + bank_height, 4), south_3),
        (round(north_2 + bank_height, 4), north_1),
    ]
    for low, high in channels:
        soft.append((round(left_x - MOUTH_DEPTH / 2, 4), low, round(left_x + MOUTH_DEPTH, 4), high))
    log("channels: " + ", ".join(f"{high - low:.1f}" for low, high in channels) + " um")

    plan_data.update({
        "macros": macros,
        "hard_blockages": hard,
        "soft_blockages": soft,
        "macro_rows_x": left_x,
        "centre_band": (centre_low, centre_high),
        "channels": channels,
    })


def spread(names, low, high, grid):
    pitch = snap_down((high - low) / len(names), grid)
    if pitch < 2 * grid:
        sys.exit(f"floorplan.py: {len(names)} pins do not fit between {low:.1f} and {high:.1f}")
    start = snap(low + pitch / 2, grid)
    return [(name, round(start + i * pitch, 4)) for i, name in enumerate(names)]


def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


def place_pins(plan_data, log):
    die_x1 = plan_data["die"][2]
    north_y = round(plan_data["die"][3] - PIN_LENGTH / 2, 4)
    core_x0, _, _, core_y1 = plan_data["core"]
    coef = next(m for m in plan_data["macros"] if m["name"] == "coef_mem")
    centre_low, centre_high = plan_data["centre_band"]
    pins = []

    # West: input stream above coef_mem, controls in the middle
    west = (bus("s_axis_tdata", 128)[:64] + bus("s_axis_tuser", 5)
            + ["s_axis_tlast", "s_axis_tvalid", "s_axis_tready"] + bus("s_axis_tdata", 128)[64:])
    for name, y in spread(west, coef["y"] + coef["height"] + 20.0, core_y1 - 20.0, HORIZONTAL_TRACK):
        pins.append({"name": name, "edge": "west", "layer": "Metal3", "x": PIN_LENGTH / 2, "y": y})

    # East: result stream within the centre band, where the packer sits
    east = bus("m_axis_tdata", 64) + bus("m_axis_tuser", 2) + ["m_axis_tlast", "m_axis_tvalid"]
    for name, y in spread(east, centre_low + 20.0, centre_high - 20.0, HORIZONTAL_TRACK):
        pins.append({"name": name, "edge": "east", "layer": "Metal3",
                     "x": round(die_x1 - PIN_LENGTH / 2, 4), "y": y})

    # North: clock above the gap west of the macro rows, reset beside it
    clock_x = snap(plan_data["macro_rows_x"] - SIDE_HALO - MOUTH_DEPTH / 2, VERTICAL_TRACK)
    pins.append({"name": "clk", "edge": "north", "layer": "Metal2", "x": clock_x, "y": north_y})
    pins.append({"name": "rst_n", "edge": "north", "layer": "Metal2",
                 "x": snap(clock_x - 20.0, VERTICAL_TRACK), "y": north_y})

    # North: TAP and scan in the west part
    test = (["tck", "tms", "tdi", "trst_n", "tdo", "tdo_en", "scan_en", "test_mode"]
            + bus("scan_in", 8) + bus("scan_out", 8))
    for name, x in spread(test, core_x0 + 20.0, core_x0 + 20.0 + 12.0 * len(test), VERTICAL_TRACK):
        pins.append({"name": name, "edge": "north", "layer": "Metal2", "x": x, "y": north_y})

    plan_data["pins"] = pins
    edges = {}
    for pin in pins:
        edges[pin["edge"]] = edges.get(pin["edge"], 0) + 1
    log("pins: " + ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items())))


def place_straps(plan_data, log):
    core_x0, _, core_x1, _ = plan_data["core"]
    die_y1 = plan_data["die"][3]
    pitch = (core_x1 - core_x0) / STRAP_PAIRS
    straps, taps = [], []

    # Centre pair k at (k + 1/2) pitches, so pairs 2, 7, 12, ... fall in the middle of each fifth
    for pair in range(STRAP_PAIRS):
        centre = core_x0 + (pair + 0.5) * pitch
        tap = pair % (STRAP_PAIRS // TAPS_PER_EDGE) == STRAP_PAIRS // TAPS_PER_EDGE // 2
        width, gap = (TAP_WIDTH, TAP_GAP) if tap else (STRAP_WIDTH, STRAP_GAP)
        for net, side in (("VDD", -1), ("VSS", 1)):
            x = snap(centre + side * (width + gap) / 2 - width / 2, MANUFACTURING_GRID)
            straps.append({"net": net, "x": x, "width": width, "tap": tap})
            if tap:
                taps.append({"net": net, "x": x, "width": width, "north": die_y1, "south": 0.0})
    plan_data["straps"] = straps
    plan_data["taps"] = taps
    log(f"TopMetal1: {STRAP_PAIRS} strap pairs at a {pitch:.1f} um pitch, {len(taps) // 2} of them "
        f"{TAP_WIDTH:.0f} um wide tap pairs reaching both the north and the south edge")


def tcl_list(values):
    return "{" + " ".join(f"{v:.4f}".rstrip("0").rstrip(".") if isinstance(v, float) else str(v)
                          for v in values) + "}"


def write_tcl(plan_data, path, source):
    lines = [
        "# tsa floorplan data",
        f"# Written by flow/floorplan.py from {source}",
        "",
        f"set tsa_die {tcl_list(plan_data['die'])}",
        f"set tsa_core {tcl_list(plan_data['core'])}",
        f"set tsa_planned_cell_area {plan_data['planned_cell_area']}",
        f"set tsa_hold_area {plan_data['hold_area']}",
        f"set tsa_repair_fraction {TREE_AND_REPAIR}",
        f"set tsa_utilization {TARGET_UTILIZATION}",
        f"set tsa_aspect_ratio {ASPECT_RATIO}",
        f"set tsa_pin_size {{{PIN_WIDTH} {PIN_LENGTH}}}",
        f"set tsa_pin_side_keepout {PIN_SIDE_KEEPOUT}",
        f"set tsa_side_halo {SIDE_HALO}",
        f"set tsa_channel {CHANNEL}",
        "",
        "set tsa_macros {",
    ]
    for macro in plan_data["macros"]:
        index = "-" if macro["index"] is None else macro["index"]
        lines.append(f"    {{{macro['master']} {macro['name']} {index} {macro['x']:.3f} "
                     f"{macro['y']:.3f} {macro['orient']}}}")
    lines += ["}", "", "set tsa_hard_blockages {"]
    lines += [f"    {tcl_list(box)}" for box in plan_data["hard_blockages"]]
    lines += ["}", "", "set tsa_soft_blockages {"]
    lines += [f"    {tcl_list(box)}" for box in plan_data["soft_blockages"]]
    lines += ["}", "", "set tsa_pins {"]
    lines += [f"    {{{pin['name']} {pin['edge']} {pin['layer']} {pin['x']:.3f} {pin['y']:.3f}}}"
              for pin in plan_data["pins"]]
    lines += ["}", "", "set tsa_straps {"]
    lines += [f"    {{{strap['net']} {strap['x']:.3f} {strap['width']} {int(strap['tap'])}}}"
              for strap in plan_data["straps"]]
    lines += ["}", ""]
    Path(path).write_text("\n".join(lines))


def write_pin_order(plan_data, folder):
    for edge, neighbour in (("west", "digitizer receive logic"), ("east", "result DMA")):
        pins = sorted((p for p in plan_data["pins"] if p["edge"] == edge), key=lambda p: p["y"])
        lines = [f"# tsa {edge} edge pin order, facing the {neighbour}",
                 "# order, pin, layer, y in um from the south edge of the die", ""]
        lines += [f"{i},{pin['name']},{pin['layer']},{pin['y']:.3f}" for i, pin in enumerate(pins)]
        (Path(folder) / f"tsa_pins_{edge}.csv").write_text("\n".join(lines) + "\n")


def write_taps(plan_data, folder):
    lines = ["# tsa supply taps on TopMetal1: net, x of the west edge, width, y in um", ""]
    for tap in plan_data["taps"]:
        for edge in ("north", "south"):
            lines.append(f"{tap['net']},{tap['x']:.3f},{tap['width']:.1f},{tap[edge]:.3f}")
    (Path(folder) / "tsa_supply_taps.csv").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stat", required=True, help="Yosys synth_stat.txt")
    parser.add_argument("--lef", nargs="+", required=True, help="standard cell and macro LEFs")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = []

    def log(line):
        print(line)
        report.append(line)

    print(f"floorplan.py: reading {args.stat}")
    plan_data = plan(read_cell_counts(args.stat), read_lef_sizes(args.lef), log)
    write_tcl(plan_data, out / "tsa_floorplan.tcl", args.stat)
    write_pin_order(plan_data, out)
    write_taps(plan_data, out)
    (out / "floorplan_summary.txt").write_text("\n".join(report) + "\n")
    print(f"floorplan.py: wrote {out}/tsa_floorplan.tcl, pin orders and supply taps")


if __name__ == "__main__":
    main()
