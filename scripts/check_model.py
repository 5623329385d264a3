#!/usr/bin/env python3
"""Port timing of the tsa Liberty views against the flat block with its sign-off parasitics."""

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
# A view may differ from the flat block by 20 ps at any port. That is under half the 50 ps hold
# uncertainty and under a tenth of the 225 ps setup uncertainty, which the chip keeps for such
# model error. Inside its tables the view follows the flat block to a few picoseconds, so an arc
# off by a gate delay still fails.
TOLERANCE_PS = 20.0
# The inputs are driven as the sign-off drove them, and then by a cell that is none of the view's
# table points, behind a wire of 50 fF on the data inputs, so that the tables are read between
# their points.
CONDITIONS = [("sg13g2_buf_4/X", "0.0"), ("sg13g2_inv_4/Y", "0.05")]
LOAD_PF = 0.010
TIME_LIMIT_S = 1800
KINDS = {("input", "max"): "setup", ("input", "min"): "hold",
         ("output", "max"): "clock to output, late", ("output", "min"): "clock to output, early"}


def say(message):
    print(f"check_model.py: {message}", flush=True)


def stop(message):
    say(f"FAIL {message}")
    sys.exit(1)


def wrapper(netlist, path):
    """A top level that holds the block as one instance, with the block's own ports."""
    text = Path(netlist).read_text()
    match = re.search(r"^module tsa \((.*?)\);", text, re.M | re.S)
    if match is None:
        stop(f"{netlist} has no module tsa")
    ports = [port.strip() for port in match.group(1).split(",")]
    body = text[match.end():text.index("endmodule", match.end())]
    declared = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            declared[name.strip()] = f"{direction} {width + ' ' if width else ''}{name.strip()};"
    if set(declared) != set(ports):
        stop(f"{netlist} declares other ports than its module header lists")
    lines = [f"module tsa_top ({', '.join(ports)});"]
    lines += [f"  {declared[port]}" for port in ports]
    lines.append(f"  tsa u_tsa ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return ports


def run_sta(job):
    """One sta session; its table, or the reason it failed."""
    name, env, table, log = job
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(HERE / "check_model.tcl")],
                                    env={**os.environ, **env}, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return name, None, f"timed out after {TIME_LIMIT_S} s, see {log}"
    except OSError as error:
        return name, None, f"cannot run sta: {error}"
    text = Path(log).read_text()
    if result.returncode != 0 or re.search(r"^(Error|check_model.tcl: FAIL)", text, re.M):
        return name, None, f"sta failed, see {log}"
    partial = re.findall(r"Found (\d+) partially unannotated drivers", text)
    if name.endswith("flat") and (not partial or any(count != "0" for count in partial)):
        return name, None, f"the flat block is partly without parasitics, see {log}"
    rows = {}
    lines = Path(table).read_text().splitlines() if Path(table).is_file() else []
    if not lines or lines[-1] != "end":
        return name, None, f"{table} is missing or cut short"
    for line in lines[:-1]:
        fields = line.split("\t")
        if len(fields) != 6 or fields[2] not in ("input", "output"):
            return name, None, f"{table} has a line that does not parse: {line!r}"
        condition, port, direction, clock, late, early = fields
        try:
            values = [math.inf if value == "INF" else -math.inf if value == "-INF" else float(value)
                      for value in (late, early)]
        except ValueError:
            return name, None, f"{table} has a line that does not parse: {line!r}"
        rows[(port, clock, condition)] = (direction, values)
    return name, rows, None


def compare(flat, view, held, tolerance):
    """Every port figure that differs, and the worst difference and count of figures by condition."""
    failures, worst, compared = [], {}, {}
    if set(flat) != set(view):
        failures.append("the flat block and the view have different ports")
        return failures, worst, compared
    for (port, clock, condition), (direction, flat_values) in sorted(flat.items()):
        if port in held:
            continue
        for side, flat_value, view_value in zip(("max", "min"), flat_values, view[(port, clock, condition)][1]):
            kind = KINDS[(direction, side)]
            cell, wire = condition.split(":")
            label = f"{port} {clock} {kind}, {cell.split('/')[0]} with {float(wire) * 1000:g} fF"
            if math.isinf(flat_value) and math.isinf(view_value):
                continue
            if math.isinf(flat_value) or math.isinf(view_value):
                which = "the view" if math.isinf(view_value) else "the flat block"
                failures.append(f"{label}: no path in {which}, "
                                f"slack {flat_value:.3f} ns flat and {view_value:.3f} ns in the view")
                continue
            compared[condition] = compared.get(condition, 0) + 1
            difference = (view_value - flat_value) * 1000.0
            if abs(difference) >= abs(worst.get(condition, (0.0, None))[0]):
                worst[condition] = (difference, label)
            if abs(difference) > tolerance:
                failures.append(f"{label}: slack {flat_value:.3f} ns flat and {view_value:.3f} ns in the view, "
                                f"{difference:+.1f} ps")
    return failures, worst, compared


def apply_case(case, views, work):
    """Copies of the views with the bad case's sed script applied."""
    script = Path(case) / "case.sed"
    if not script.is_file():
        stop(f"{case} has no case.sed")
    changed = {}
    for key, view in views.items():
        copy = Path(work) / f"case_{Path(view).name}"
        shutil.copyfile(view, copy)
        result = subprocess.run(["sed", "-i", "-f", str(script), str(copy)], capture_output=True, text=True)
        if result.returncode != 0:
            stop(f"{script} does not apply: {result.stderr.strip()}")
        changed[key] = str(copy)
    if all(Path(copy).read_text() == Path(views[key]).read_text() for key, copy in changed.items()):
        stop(f"{script} changes none of the views")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the block's netlist without supply pins")
    parser.add_argument("--spef", required=True, help="SPEF of a corner, with {corner} in its name")
    parser.add_argument("--view", required=True, help="Liberty view, with {mode} and {corner} in its name")
    parser.add_argument("--modes", required=True, help="tsa_modes.json from flow/handoff_sdc.tcl")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar="NAME LIBERTY",
                        help="a corner's name and the Liberty files of its cells and SRAMs")
    parser.add_argument("--mode", action="append", required=True, help="a mode to check")
    parser.add_argument("--work", required=True, help="folder for the runs")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    parser.add_argument("--condition", nargs=2, action="append", metavar=("CELL/PIN", "WIRE_PF"),
                        help="a cell that drives every input, and the load ahead of each data input")
    parser.add_argument("--case", help="folder of a bad case whose case.sed alters the views")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        modes = json.loads(Path(args.modes).read_text())
    except (OSError, ValueError):
        stop(f"{args.modes} is missing or does not parse")
    for path in [args.netlist] + [path for corner in args.corner for path in corner[1:]]:
        if not Path(path).is_file():
            stop(f"{path} does not exist")
    corners = {corner[0]: corner[1:] for corner in args.corner}
    views = {}
    for mode in args.mode:
        if mode not in modes:
            stop(f"{args.modes} has no mode {mode}")
        for corner in corners:
            views[(mode, corner)] = args.view.format(mode=mode, corner=corner)
    for path in list(views.values()) + [args.spef.format(corner=corner) for corner in corners]:
        if not Path(path).is_file():
            stop(f"{path} does not exist")
    if args.case:
        say(f"applying the bad case {args.case}")
        views = apply_case(args.case, views, work)

    top = work / "tsa_top.v"
    ports = wrapper(args.netlist, top)
    say(f"top level {top} with {len(ports)} ports, tolerance {args.tolerance_ps:g} ps")

    # Time every mode and corner flat and as the view, two sessions at a time
    jobs = []
    for (mode, corner), view in views.items():
        clocks = " ".join(f"{name} {clock['port']} {clock['period_ns']}" for name, clock in modes[mode]["clocks"].items())
        cases = " ".join(f"{port} {value}" for port, value in modes[mode]["case"].items())
        conditions = " ".join(" ".join(condition) for condition in args.condition or CONDITIONS)
        common = {"TSA_CHECK_LIBS": " ".join(corners[corner]), "TSA_CHECK_CLOCKS": clocks,
                  "TSA_CHECK_CASES": cases, "TSA_CHECK_NO_HOLD": " ".join(modes[mode].get("no_hold", [])),
                  "TSA_CHECK_CONDITIONS": conditions, "TSA_CHECK_LOAD": str(LOAD_PF)}
        for kind in ("flat", "view"):
            name = f"{mode}_{corner}_{kind}"
            env = {**common, "TSA_CHECK_AS": kind, "TSA_CHECK_OUT": str(work / f"{name}.tsv"),
                   "TSA_CHECK_NETLIST": args.netlist, "TSA_CHECK_SPEF": args.spef.format(corner=corner),
                   "TSA_CHECK_VIEW": view, "TSA_CHECK_TOP": str(top)}
            jobs.append((name, env, work / f"{name}.tsv", work / f"{name}.log"))
    say(f"timing {len(views)} mode and corner pairs, flat and as the view, {args.jobs} at a time")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = {}
        for name, rows, error in pool.map(run_sta, jobs):
            if error:
                stop(f"{name}: {error}")
            results[name] = rows
            say(f"{name} done")

    # Compare each port figure
    failures = []
    say(f"{'mode':6} {'corner':7} {'figures':>7} {'worst (ps)':>10}  where")
    for (mode, corner) in views:
        held = set(modes[mode]["case"])
        found, worst, compared = compare(results[f"{mode}_{corner}_flat"], results[f"{mode}_{corner}_view"],
                                         held, args.tolerance_ps)
        for condition in sorted(compared):
            difference, where = worst[condition]
            say(f"{mode:6} {corner:7} {compared[condition]:7} {difference:+10.1f}  {where}")
        if not compared:
            found.append("no port figure was compared")
        failures += [f"{mode} {corner}: {failure}" for failure in found]
    for failure in failures[:40]:
        print(f"  FAIL {failure}", flush=True)
    if len(failures) > 40:
        print(f"  and {len(failures) - 40} more", flush=True)
    if failures:
        stop(f"{len(failures)} port figures differ by more than {args.tolerance_ps:g} ps or are missing")
    say(f"PASS every port of {len(views)} views within {args.tolerance_ps:g} ps of the flat block")


if __name__ == "__main__":
    main()
