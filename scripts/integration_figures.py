#!/usr/bin/env python3
"""Hand-written figures of the integration notes, read from one run's outputs."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_map import read_rail  # noqa: E402

SCRIPT = "integration_figures.py"
CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
NOMINAL_V = 1.2
IR_LIMIT_PCT = 2.0
POWER_FACTOR = 1.25
# 60% of the technology LEF's DC limits of TopMetal2 and TopVia2, as check_current.py reads them
TOP_METAL2_MA_PER_UM = 9.6
TOP_VIA2_MA_PER_CUT = 6.0
CURRENT_LAYERS = ["Metal1", "Via1", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]


def say(message):
    print(f"{SCRIPT}: {message}", flush=True)


def fail(message):
    print(f"{SCRIPT}: FAIL {message}", flush=True)
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"no file at {path}")
    return path.read_text()


def find(pattern, text, where, flags=0):
    match = re.search(pattern, text, flags)
    if match is None:
        fail(f"{where}: no match for {pattern!r}")
    return match


def unescape(name):
    return name.replace("\\", "")


class Figures:
    """Rows of (section, figure, value, source), printed as they come."""

    def __init__(self):
        self.rows = []
        self.section = ""

    def start(self, section):
        self.section = section
        print(f"\n{section}", flush=True)

    def add(self, figure, value, source):
        self.rows.append((self.section, figure, value, source))
        print(f"  {figure}: {value}    [{source}]", flush=True)


def item(report, check, name):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry
    fail(f"report.json: no item {name} in check {check}")


def clock_log(path):
    text = read(path)
    where = str(path)
    found = {
        "insertion": find(r"^  \w+: insertion ([\d.]+) ns, earliest ([\d.]+) ns, skew ([\d.]+) ns", text, where, re.M),
        "derated": find(r"late derate: insertion ([\d.]+) ns, earliest ([\d.]+) ns, skew ([\d.]+) ns", text, where),
        "sinks": find(r"arrivals at (\d+) sinks", text, where),
        "macros": find(r"macros: (\d+) pins, ([\d.]+) to ([\d.]+) ns", text, where),
        "registers": find(r"registers: (\d+) pins", text, where),
        "latest": find(r"latest sinks:\n\s+([\d.]+) (\S+)", text, where),
        "verdict": find(r"^check_clock.py: (PASS|FAIL)", text, where, re.M),
    }
    return found


def current_log(path):
    """Worst of each layer over both rails, and the unjudged pin maxima."""
    text = read(path)
    worst = {}
    rail = None
    pins = {"cell": 0.0, "macro": 0.0}
    for line in text.splitlines():
        match = re.match(r"check_current.py: (\w+): reading", line)
        if match:
            rail = match.group(1)
            continue
        match = re.match(r"\s+(\w+)\s+\d+\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(mA/\w+), (.+)$", line)
        if match and rail:
            layer, over, value, limit, ratio, unit, where = match.groups()
            entry = (float(ratio), float(value), rail, float(limit), unit, where, int(over))
            if layer not in worst or entry[:2] > worst[layer][:2]:
                worst[layer] = entry
            continue
        match = re.match(r"\s+\d+ (Metal1 segments in cell|Metal4 segments in macro) pins, up to ([\d.]+) mA", line)
        if match:
            kind = "cell" if "cell" in match.group(1) else "macro"
            pins[kind] = max(pins[kind], float(match.group(2)))
    verdict = find(r"^check_current.py: (PASS|FAIL)", text, str(path), re.M).group(1)
    return worst, pins, verdict


def tap_table(path):
    """Taps of the generated include: (net, edge, x from, peak mA, 1.25 x peak mA)."""
    text = read(path)
    run = find(r"^\.\. Generated from the final database of run (\S+) by", text, str(path), re.M).group(1)
    taps = []
    for line in text.splitlines():
        match = re.match(r"\s+(VDD|VSS)\s+(north|south)\s+([\d,.]+)\s+[\d,.]+\s+[\d.]+\s+TopMetal1\s+([\d.]+)\s+([\d.]+)$", line)
        if match:
            net, edge, start, peak, scaled = match.groups()
            taps.append((net, edge, float(start.replace(",", "")), float(peak), float(scaled)))
    if len(taps) != 20:
        fail(f"{path}: {len(taps)} taps with currents, 20 expected (was it written with --signoff?)")
    return run, taps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the run's build folder, with flow/, signoff/full, physchk/ and simchk/")
    parser.add_argument("--run", required=True, help="run number, checked against the generated include")
    parser.add_argument("--signoff", help="the sign-off's output folder, if not BUILD/signoff/full")
    parser.add_argument("--pins", default="doc/integration_pins.rst", help="the include written for the same run")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    signoff = Path(arguments.signoff) if arguments.signoff else build / "signoff" / "full"
    physchk, simchk = build / "physchk", build / "simchk"
    report_path = signoff / "report.json"
    report = json.loads(read(report_path))
    figures = report["figures"]
    table = Figures()
    say(f"run {arguments.run}: {build}, sign-off {signoff} ({report['verdict']})")

    # Outline
    table.start("Introduction and pins")
    table.add("die", f"{figures['die_width_um']:,.2f} x {figures['die_height_um']:,.2f} um, "
              f"{figures['die_area_um2'] / 1e6:.3f} mm2", f"{report_path}: die_width_um, die_height_um, die_area_um2")
    outline = read(physchk / "outline.log")
    match = find(r"check_outline.py: (PASS|FAIL) die ([\d.]+) mm2, aspect ([\d.]+), utilization ([\d.]+)%",
                 outline, "outline.log")
    table.add("outline check", f"{match.group(1)}, {match.group(2)} mm2, aspect {match.group(3)}, "
              f"utilization {match.group(4)}%", f"{physchk}/outline.log, last line")
    failed = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]
    passed = [name for name, check in report["checks"].items() if check["status"] == "pass"]
    table.add("sign-off verdict", f"SIGNOFF {report['verdict']}, {len(passed)} checks pass, failed: "
              f"{', '.join(failed) or 'none'}", f"{report_path}: verdict, checks.*.status")
    eco_failed = (build / "flow" / "eco_failed").exists()
    table.add("ECO", "a round failed, the GDS is of the routed database before the ECO" if eco_failed
              else "no round failed", f"{build}/flow/eco_failed (present when a round failed)")

    # Port budgets
    table.start("Port budgets and slack")
    for side, name in (("output_setup", "func/slow_1p08V_125C"), ("output_hold", "func/fast_1p32V_m40C")):
        entry = item(report, "slack", f"{side}/{name}")
        table.add(f"sign-off {side} {name}", entry["text"].split(" (")[0] + ", " + entry["text"].split("), ")[1],
                  f"{report_path}: checks.slack item {side}/{name}")

    # Clock insertion
    table.start("Clock insertion delay")
    for clock in ("clk", "tck"):
        for corner, library in CORNERS.items():
            value = figures[f"clock_arrival_{clock}_func_{library}_ns"]
            table.add(f"{clock} mean at {corner}", f"{value:.3f} ns",
                      f"{report_path}: clock_arrival_{clock}_func_{library}_ns")
    facts = read(signoff / "timing" / "func" / CORNERS["slow"] / "sta.tsv")
    for clock in ("clk", "tck"):
        pin = find(rf"^nearest\t{clock},(\S+)/CLK$", facts, "sta.tsv", re.M).group(1)
        table.add(f"{clock} register nearest the mean, slow", unescape(pin).split("$")[0],
                  f"{signoff}/timing/func/{CORNERS['slow']}/sta.tsv: nearest {clock}")
    logs = {corner: clock_log(physchk / f"clock-{corner}.log") for corner in ("slow", "fast")}
    for corner, found in logs.items():
        insertion, earliest, skew = found["insertion"].groups()
        table.add(f"clk earliest and latest sink, {corner}", f"{earliest} ns, {insertion} ns (skew {skew} ns), "
                  f"{found['verdict'].group(1)}", f"{physchk}/clock-{corner}.log: '{corner}: insertion'")
        derated = found["derated"].groups()
        table.add(f"clk with the late derate, {corner}", f"insertion {derated[0]} ns, skew {derated[2]} ns",
                  f"{physchk}/clock-{corner}.log: 'late derate'")
        count, low, high = found["macros"].groups()
        table.add(f"SRAM clock pins, {corner}", f"{count} pins, {low} to {high} ns",
                  f"{physchk}/clock-{corner}.log: 'macros:'")
    table.add("clk sinks", f"{int(logs['slow']['sinks'].group(1)):,}, of them "
              f"{int(logs['slow']['registers'].group(1)):,} registers",
              f"{physchk}/clock-slow.log: 'arrivals at', 'registers:'")
    table.add("latest sink, slow", unescape(logs["slow"]["latest"].group(2)).split("$")[0],
              f"{physchk}/clock-slow.log: first of 'latest sinks'")
    for mode, limit in (("func", "0.5"), ("shift", "1.2")):
        entry = item(report, "clocks", f"port_skew/{mode}/slow_1p08V_125C/clk")
        match = find(r"^([\d.]+) ns \(at most ([\d.]+)\), (\S+)/CLK at [\d.]+, mean [\d.]+; (\d+) of (\d+) port",
                     entry["text"], "report.json")
        table.add(f"port registers in {mode}, slow", f"{int(match.group(5)):,} within {float(match.group(1)):.3f} ns "
                  f"(limit {match.group(2)}), farthest {unescape(match.group(3)).split('$')[0]}",
                  f"{report_path}: checks.clocks item port_skew/{mode}/slow_1p08V_125C/clk")

    # Clock trunk
    table.start("Clock tree")
    trunk = read(physchk / "trunk.log")
    total = find(r"(\d+) trunk nets, (\d+) um of wire", trunk, "trunk.log")
    share = find(r"on Metal4 and Metal5: (\d+) um \(([\d.]+)%\), pin access: (\d+) um, elsewhere: (\d+) um", trunk,
                 "trunk.log")
    layers = find(r"by layer: (.+)$", trunk, "trunk.log", re.M).group(1)
    wire = int(total.group(2))
    access, elsewhere = int(share.group(3)), int(share.group(4))
    table.add("trunk", f"{int(total.group(1)):,} nets, {wire:,} um; {int(share.group(1)):,} um ({share.group(2)}%) "
              f"on Metal4 and Metal5, {access:,} um ({100 * access / wire:.1f}%) pin access, {elsewhere:,} um "
              f"({100 * elsewhere / wire:.1f}%) elsewhere", f"{physchk}/trunk.log: 'trunk nets', 'on Metal4 and Metal5'")
    other = ", ".join(f"{name} {int(length):,} um" for name, length in re.findall(r"(\w+) (\d+) um", layers)
                      if name not in ("Metal4", "Metal5"))
    table.add("trunk off-layer wire by layer", other, f"{physchk}/trunk.log: 'by layer'")
    match = re.search(r"FAIL (\d+) trunk nets run (\d+) um beyond pin access off Metal4 and Metal5, the longest piece "
                      r"([\d.]+) um of (\S+) on (\w+)", trunk)
    if match:
        table.add("trunk check", f"FAIL, {match.group(1)} nets, {int(match.group(2)):,} um, longest piece "
                  f"{match.group(3)} um of {unescape(match.group(4))} on {match.group(5)}", f"{physchk}/trunk.log: FAIL")
    else:
        table.add("trunk check", "no off-layer failure", f"{physchk}/trunk.log")
    table.add("narrow trunk segments", "some, see the log" if "narrower than" in trunk else "none",
              f"{physchk}/trunk.log: 'narrower than' is absent")

    # TAP registers
    table.start("Scan chains and TAP")
    sinks = re.findall(r"^sink\t(\w+)\t", facts, re.M)
    table.add("tck registers", f"{sinks.count('tck')}", f"{signoff}/timing/func/{CORNERS['slow']}/sta.tsv: sink tck lines")
    scan = read(simchk / "scan" / "scan.sim.log")
    lengths = [int(value) for value in re.findall(r"chain \d+ length (\d+) compared", scan)]
    verdict = "PASS" if re.search(r"^scan_tb: PASS", scan, re.M) else "FAIL"
    pattern = find(r"shifting (\d+) bits", scan, "scan.sim.log").group(1)
    table.add("scan flush", f"{verdict}, {len(lengths)} chains, {sum(lengths):,} flops, longest {max(lengths, default=0)}, "
              f"pattern {pattern} bits",
              f"{simchk}/scan/scan.sim.log")
    reset = read(simchk / "reset" / "netlist.sim.log")
    outputs = len(re.findall(r"^reset_tb: output \d+ checked", reset, re.M))
    table.add("reset simulation", f"{'PASS' if 'reset_tb: PASS' in reset else 'FAIL'}, {outputs} control outputs",
              f"{simchk}/reset/netlist.sim.log")
    cycles = set()
    for log in sorted((signoff / "bench").glob("*.log")) + sorted((signoff / "gatesim").glob("*/*.log")):
        cycles.update(re.findall(r"s_axis_tready low for (\d+) cycles", log.read_text()))
    table.add("s_axis_tready low in BIST", ", ".join(sorted(cycles)) + " cycles" if cycles else "not found",
              f"{signoff}/bench/*.log, {signoff}/gatesim/*/*.log: 'tready low for'")

    # Power and IR
    table.start("Power")
    power_mw = figures["power_mw"]
    table.add("peak power", f"{power_mw:.2f} mW, {power_mw / NOMINAL_V:.2f} mA per rail",
              f"{report_path}: power_mw")
    table.add("workload window", f"{figures['bench_peak_start_ns']:,.0f} to {figures['bench_peak_end_ns']:,.0f} ns",
              f"{report_path}: bench_peak_start_ns, bench_peak_end_ns")
    largest = 0.0
    for rail in ("VDD", "VSS"):
        xs, ys, volts = read_rail(signoff / "ir" / f"{rail}.voltage.csv")
        drop = (NOMINAL_V - volts) if rail == "VDD" else volts
        worst = int(drop.argmax())
        largest = max(largest, float(drop[worst]))
        table.add(f"largest {rail} drop", f"{1000 * drop[worst]:.2f} mV ({100 * drop[worst] / NOMINAL_V:.2f}%) at "
                  f"({xs[worst]:.1f}, {ys[worst]:.1f}) um", f"{signoff}/ir/{rail}.voltage.csv, as ir_map.py prints it")
    scaled = POWER_FACTOR * largest
    table.add("largest drop at 1.25 x peak", f"{1000 * scaled:.2f} mV ({100 * scaled / NOMINAL_V:.2f}%), which leaves "
              f"{IR_LIMIT_PCT - 100 * scaled / NOMINAL_V:.2f}% "
              f"({IR_LIMIT_PCT / 100 * NOMINAL_V * 1000 - 1000 * scaled:.1f} mV) of the 2%", "the figure above times 1.25")
    table.add("sign-off IR drop", f"{figures['ir_drop_pct']:.2f}% ({figures['ir_drop_mv']:.2f} mV)",
              f"{report_path}: ir_drop_pct, ir_drop_mv")
    pins_run, taps = tap_table(Path(arguments.pins))
    if pins_run != str(arguments.run):
        fail(f"{arguments.pins} is of run {pins_run}, not run {arguments.run}")
    net, edge, start, peak, scaled_ma = max(taps, key=lambda tap: tap[4])
    table.add("worst tap at 1.25 x peak", f"{scaled_ma:.2f} mA, {net} {edge} tap at x {start:,.3f} um; TopMetal2 "
              f"{math.ceil(100 * scaled_ma / TOP_METAL2_MA_PER_UM) / 100:.2f} um, "
              f"{math.ceil(scaled_ma / TOP_VIA2_MA_PER_CUT)} TopVia2 cuts", f"{arguments.pins}: taps table")
    ranked = sorted(taps, key=lambda tap: -tap[3])[:6]
    table.add("six largest taps at peak", ", ".join(f"{tap[0]} {tap[1]} {tap[2]:,.0f} {tap[3]:.2f}" for tap in ranked),
              f"{arguments.pins}: taps table")

    # Current density
    table.start("Current density")
    worst, pins, verdict = current_log(physchk / "current.log")
    table.add("current check", verdict, f"{physchk}/current.log, last line")
    for layer in CURRENT_LAYERS:
        if layer not in worst:
            fail(f"current.log gives no {layer}")
        ratio, value, rail, limit, unit, where, over = worst[layer]
        table.add(layer, f"{rail} {value:.3f} {unit}, bound {limit:.3f}, ratio {ratio:.3f}, {where}, {over} over",
                  f"{physchk}/current.log: {layer} rows of both rails")
    table.add("unjudged pins", f"cell Metal1 up to {pins['cell']:.3f} mA, SRAM Metal4 up to {pins['macro']:.3f} mA",
              f"{physchk}/current.log: 'segments in cell pins', 'in macro pins'")

    # Known limitations
    table.start("Known limitations")
    for name in ("setup/func/slow_1p08V_125C", "hold/func/fast_1p32V_m40C"):
        table.add(f"sign-off {name}", item(report, "slack", name)["text"], f"{report_path}: checks.slack item {name}")
    table.add("sign-off clock slew, typical", item(report, "clocks", "slew/func/typ_1p20V_25C")["text"],
              f"{report_path}: checks.clocks item slew/func/typ_1p20V_25C")
    table.add("sign-off load, slow", item(report, "electrical", "capacitance/func/slow_1p08V_125C")["text"],
              f"{report_path}: checks.electrical item capacitance/func/slow_1p08V_125C")
    table.add("sign-off parasitics, slow", item(report, "parasitics", "slow_1p08V_125C")["text"],
              f"{report_path}: checks.parasitics item slow_1p08V_125C")
    table.add("sign-off DRC deck", item(report, "drc", "deck")["text"].split(";")[0],
              f"{report_path}: checks.drc item deck")
    table.add("rebuilt", "; ".join(entry["text"] for entry in report["checks"]["rebuilt"]["items"]),
              f"{report_path}: checks.rebuilt items")

    say(f"{len(table.rows)} figures of run {arguments.run}")


if __name__ == "__main__":
    main()
