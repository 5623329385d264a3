#!/usr/bin/env python3
"""Four-state reset simulation of the RTL and the netlist."""

import argparse
import json
import re
import shutil
import sys
import time
from pathlib import Path

from netlist_sim import ROOT, CheckError, Netlist, compile_and_run, prepare_models

SCRIPT = "reset_sim.py"
BENCH = ROOT / "tb" / "tsa_reset_tb.sv"

# Outputs that must be 0 or 1 in every cycle after reset
# m_axis_tdata is left out because it is read only with m_axis_tvalid. scan_out shows the last
# flop of each chain and is read only in a shift.
CONTROL_OUTPUTS = [
    "s_axis_tready",
    "m_axis_tvalid",
    "m_axis_tlast",
    "m_axis_tuser[0]",
    "m_axis_tuser[1]",
    "tdo",
    "tdo_en",
]


def note(message):
    print(f"{SCRIPT}: {message}", flush=True)


def rtl_files():
    design = json.loads((ROOT / "design.json").read_text())
    return [ROOT / name for name in design["files"]]


def edit_rtl(case, settings, work):
    """Copy the RTL and make the case's one replacement."""
    copy = work / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    files = []
    for path in rtl_files():
        target = copy / path.name
        text = path.read_text()
        if path.relative_to(ROOT).as_posix() == settings["file"]:
            found = text.count(settings["find"])
            if found != 1:
                raise CheckError(f"case {case.name}: the text to replace occurs {found} times in {settings['file']}")
            text = text.replace(settings["find"], settings["replace"])
            note(f"case {case.name}: edited {settings['file']}")
        target.write_text(text)
        files.append(target)
    return files


def edit_netlist(case, settings, netlist_path, work):
    """Copy the netlist with one pin of one instance tied."""
    netlist = Netlist(netlist_path)
    names = [name for name in netlist.cells if re.fullmatch(settings["instance"], name)]
    if len(names) != 1:
        raise CheckError(f"case {case.name}: {len(names)} instances match {settings['instance']}")
    value = f"1'b{settings['tie']}"
    note(f"case {case.name}: {names[0]} pin {settings['pin']} now connects to {value}")
    edited = work / f"{case.name}.v"
    edited.write_text(netlist.edited([(names[0], settings["pin"], value)]))
    return edited


def simulate(label, sources, work, arguments):
    """Run the reset testbench and return the problems found."""
    note(f"{label}: simulating")
    defines = [f"CONTROL_COUNT={len(CONTROL_OUTPUTS)}", "CONTROL_OUTPUTS=" + ",".join(reversed(CONTROL_OUTPUTS))]
    plusargs = [f"+check_cycles={arguments.cycles}"]
    lines = compile_and_run([str(BENCH)] + prepare_models(work) + sources, "tsa_reset_tb", work, label,
                            defines=defines, plusargs=plusargs, timeout=arguments.timeout, prefix=label)
    results = {}
    verdict = None
    problems = []
    for line in lines:
        if re.match(r"\S+: \$finish called at", line):
            continue
        match = re.fullmatch(r"reset_tb: output (\d+) checked (\d+) unknown (\d+) first_unknown (-?\d+) last (\S+)", line)
        if match:
            results[int(match.group(1))] = match.groups()[1:]
            continue
        if line in ("reset_tb: PASS", "reset_tb: FAIL"):
            verdict = line.split()[-1]
            continue
        if re.fullmatch(r"reset_tb: (cycle \d+ of \d+|rst_n and trst_n low .*|both resets released .*)", line):
            continue
        problems.append(f"{label}: unexpected simulator output: {line}")
    for index, name in enumerate(CONTROL_OUTPUTS):
        if index not in results:
            problems.append(f"{label}: no result for {name}")
            continue
        checked, unknown, first, last = results[index]
        if int(checked) != arguments.cycles:
            problems.append(f"{label}: {name} checked in {checked} of {arguments.cycles} cycles")
        if int(unknown):
            problems.append(f"{label}: {name} unknown in {unknown} of {checked} cycles, first in cycle {first}")
        else:
            note(f"{label}: {name} known in all {checked} cycles, ends at {last}")
    if verdict is None:
        problems.append(f"{label}: the simulation gave no verdict")
    elif verdict == "FAIL" and not problems:
        problems.append(f"{label}: the simulation failed")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json")
    parser.add_argument("--netlist", help="simulate this netlist")
    parser.add_argument("--work", default=str(ROOT / "build" / "simchk" / "reset"))
    parser.add_argument("--case", help="a tests/cases/reset_* folder whose edit is applied to a copy")
    parser.add_argument("--cycles", type=int, default=200, help="clk cycles checked after the release")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for each tool run")
    arguments = parser.parse_args()
    started = time.monotonic()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    problems = []
    runs = 0
    note("control outputs: " + ", ".join(CONTROL_OUTPUTS))

    try:
        case = Path(arguments.case) if arguments.case else None
        settings = json.loads((case / "case.json").read_text()) if case else {}
        if not arguments.rtl and not arguments.netlist:
            raise CheckError("give --rtl, --netlist or both")

        # Simulate the RTL
        if arguments.rtl and settings.get("target", "rtl") == "rtl":
            sources = edit_rtl(case, settings, work) if case else rtl_files()
            problems += simulate("rtl", [str(path) for path in sources], work, arguments)
            runs += 1

        # Simulate the netlist
        if arguments.netlist and settings.get("target", "netlist") == "netlist":
            path = Path(arguments.netlist)
            if not path.exists():
                raise CheckError(f"no netlist at {path}")
            if case:
                path = edit_netlist(case, settings, path, work)
            problems += simulate("netlist", [str(path)], work, arguments)
            runs += 1
        if runs == 0:
            raise CheckError(f"case {case.name} targets {settings.get('target')}, which was not asked for")
    except (CheckError, KeyError, ValueError, IndexError, OSError) as error:
        problems.append(str(error))

    for problem in problems:
        print(f"{SCRIPT}: FAIL {problem}", flush=True)
    if problems:
        sys.exit(1)
    note(f"PASS {len(CONTROL_OUTPUTS)} control outputs known in every one of {arguments.cycles} cycles "
         f"after reset, {runs} run(s), {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
