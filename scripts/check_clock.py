#!/usr/bin/env python3
"""Clock insertion delay and skew check for tsa."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from openroad import Design, Tech

MAX_INSERTION = 3.0
MAX_SKEW = 0.6
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|lgcp|slgcp)_")
INVERTER = re.compile(r"^sg13g2_inv_")
# Antenna diodes on a clock net take no clock
ANTENNA = re.compile(r"^sg13g2_antenna")
SHOWN = 5


def say(message):
    print(f"check_clock.py: {message}", flush=True)


def run_tcl(design, command):
    """Run a command and stop with its message when it fails."""
    # The interpreter returns errors as text, so each command runs under catch.
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{set message \"ERROR $message\"}} "
                                  "else {set message}")
    if result.startswith("ERROR "):
        sys.exit(f"check_clock.py: FAIL {command.split()[0]} stopped: {result[6:]}")
    return result


def tree_sinks(block, port):
    """Sink pins of a clock with the parity of inverters above each, and the tree's driver pins."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"check_clock.py: FAIL the clock port {port} is missing or unconnected")
    sinks, drivers = [], [port]
    queue, seen = [(bterm.getNet(), 0)], set()
    while queue:
        net, parity = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                drivers.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if ANTENNA.match(master):
                continue
            if TREE_CELL.match(master):
                flip = 1 if INVERTER.match(master) else 0
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        queue.append((output.getNet(), parity ^ flip))
            else:
                sinks.append((f"{inst.getName()}/{iterm.getMTerm().getName()}", master,
                              inst.getMaster().isBlock(), parity))
    return sinks, drivers, len(seen)


def arrivals(design, pins, fall_edge):
    """Rise arrival of the clock at each pin, less the edge that launched it."""
    run_tcl(design, "set ::clock_check_pins {}")
    for name, _, _, _ in pins:
        design.evalTclString(f"lappend ::clock_check_pins {{{name}}}")
    text = run_tcl(design, "join [lmap pin $::clock_check_pins "
                           "{get_property [get_pins $pin] arrival_max_rise}] \\n")
    values = text.split("\n") if pins else []
    result = []
    for (name, master, is_macro, parity), value in zip(pins, values):
        try:
            time = float(value)
        except ValueError:
            time = None
        if time is not None and abs(time) > 1e6:
            time = None
        if time is not None and parity:
            time -= fall_edge
        result.append((time, name, master, is_macro))
    return result


def summary(results, label):
    times = sorted((time, name) for time, name, _, _ in results if time is not None)
    latest, earliest = times[-1], times[0]
    print(f"  {label}: insertion {latest[0]:.3f} ns, earliest {earliest[0]:.3f} ns, "
          f"skew {latest[0] - earliest[0]:.3f} ns", flush=True)
    return latest, earliest, times


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--spef", required=True, help="parasitics extracted from it for this corner")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of one corner")
    parser.add_argument("--corner", required=True, help="corner name for the report")
    parser.add_argument("--clock", default="clk", help="clock")
    parser.add_argument("--port", help="clock port, by default named as the clock")
    parser.add_argument("--report-only", action="store_true", help="report without judging")
    parser.add_argument("--case", help="folder of a bad input, whose case.tcl damages the loaded design")
    args = parser.parse_args()

    for path in [args.db, args.spef, args.sdc] + args.liberty:
        if not Path(path).is_file():
            sys.exit(f"check_clock.py: FAIL {path} does not exist")

    # Load one corner only, since arrivals mix corners when several are loaded
    say(f"{args.corner}: reading {len(args.liberty)} Liberty files and {args.db}")
    tech = Tech()
    for path in args.liberty:
        tech.readLiberty(path)
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    say(f"{args.corner}: reading {args.sdc} with the tree built")
    run_tcl(design, "set ::clock_tree_built 1")
    run_tcl(design, f"read_sdc {{{args.sdc}}}")
    say(f"{args.corner}: reading {args.spef}")
    run_tcl(design, f"read_spef {{{args.spef}}}")
    if args.case:
        say(f"applying the bad input {args.case}")
        run_tcl(design, f"source {{{Path(args.case) / 'case.tcl'}}}")

    failures = []

    def fail(message):
        print(f"  FAIL {message}", flush=True)
        failures.append(message)

    # Walk the tree from the port
    sinks, drivers, nets = tree_sinks(block, args.port or args.clock)
    kinds = Counter("macro " + master if is_macro else master for _, master, is_macro, _ in sinks)
    say(f"{args.corner}: {nets} tree nets, {len(sinks)} sinks: "
        + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    if not sinks:
        fail(f"{args.clock} reaches no sink")

    # Check that every tree net carries extracted parasitics
    report = run_tcl(design, "sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; "
                             "sta::redirect_string_end")
    match = re.search(r"Found (\d+) unannotated drivers\.\n((?:\s+\S+\n?)*)", report)
    if match is None:
        fail("report_parasitic_annotation gave no count of unannotated drivers")
    else:
        unannotated = set(match.group(2).split())
        missing = [pin for pin in drivers if pin in unannotated]
        print(f"  {len(drivers)} tree drivers, {len(missing)} of them without parasitics", flush=True)
        if missing:
            fail(f"{len(missing)} clock tree nets have no parasitics in {args.spef}, for example {missing[0]}")

    # Measure arrivals with the constraints' derates, then without them
    period = float(run_tcl(design, f"get_property [get_clocks {args.clock}] period"))
    edges = run_tcl(design, f"[sta::find_clock {args.clock}] waveform").split()
    seconds = float(run_tcl(design, f"[sta::find_clock {args.clock}] period"))
    fall_edge = float(edges[1]) / seconds * period
    say(f"{args.corner}: arrivals at {len(sinks)} sinks, period {period:.3f} ns")
    derated = arrivals(design, sinks, fall_edge)
    run_tcl(design, "unset_timing_derate")
    nominal = arrivals(design, sinks, fall_edge)
    lost = [name for time, name, _, _ in nominal if time is None]
    if lost:
        fail(f"{len(lost)} sinks have no arrival of {args.clock}, for example {lost[0]}")
    if len(lost) == len(nominal):
        say("FAIL, no arrival to measure")
        sys.exit(1)

    # Report insertion and skew
    # Insertion and skew are judged without derates, which belong to the timing checks; the late
    # derate is shown beside them.
    summary(derated, f"{args.corner}, late derate")
    latest, earliest, times = summary(nominal, f"{args.corner}")
    for kind, label in ((False, "registers"), (True, "macros")):
        group = [time for time, _, _, is_macro in nominal if time is not None and is_macro == kind]
        if group:
            print(f"  {label}: {len(group)} pins, {min(group):.3f} to {max(group):.3f} ns", flush=True)
    print("  latest sinks:", flush=True)
    for time, name in reversed(times[-SHOWN:]):
        print(f"    {time:.3f} {name}", flush=True)
    print("  earliest sinks:", flush=True)
    for time, name in times[:SHOWN]:
        print(f"    {time:.3f} {name}", flush=True)

    insertion, skew = latest[0], latest[0] - earliest[0]
    if not args.report_only:
        if insertion > MAX_INSERTION:
            fail(f"insertion delay {insertion:.3f} ns is above {MAX_INSERTION} ns at {latest[1]}")
        if skew > MAX_SKEW:
            fail(f"skew {skew:.3f} ns is above {MAX_SKEW} ns, from {earliest[1]} to {latest[1]}")

    if failures:
        say(f"FAIL, {len(failures)} failures")
        sys.exit(1)
    judged = "reported, not judged" if args.report_only else "judged"
    say(f"PASS {args.corner} ({judged}): insertion {insertion:.3f} ns, skew {skew:.3f} ns over {len(times)} sinks")


if __name__ == "__main__":
    main()
