#!/usr/bin/env python3
"""Scan shift simulation through every chain."""

import argparse
import json
import re
import sys
import time
from pathlib import Path

from netlist_sim import ROOT, CheckError, Netlist, compile_and_run, fail, prepare_models

SCRIPT = "scan_flush.py"
CHAINS = 8
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
BENCH = ROOT / "tb" / "tsa_scan_tb.sv"


def note(message):
    print(f"{SCRIPT}: {message}", flush=True)


def scan_flops(netlist):
    return {name for name, pins in netlist.pins.items() if "SCD" in pins and "SCE" in pins}


def follow(netlist, flops, net):
    """Find the scan inputs and scan outputs that a net reaches through buffers and inverters."""
    ends = []
    stack = [(net, False)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            ends.append(("port", net, inverted))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if pin == "A" and BUFFER.match(cell):
                stack.append((netlist.net(name, "X"), inverted))
            elif pin == "A" and INVERTER.match(cell):
                stack.append((netlist.net(name, "Y"), not inverted))
            elif pin == "SCD" and name in flops:
                ends.append(("flop", name, inverted))
    return ends


def trace_chains(netlist):
    """Trace each chain from scan_in[i] to scan_out[i] through the flops' SCD and Q."""
    flops = scan_flops(netlist)
    chains = []
    owner = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        if net not in netlist.loads:
            raise CheckError(f"chain {chain}: {net} drives nothing")
        members = []
        inverted = False
        while True:
            ends = follow(netlist, flops, net)
            where = members[-1] if members else net
            if not ends:
                raise CheckError(f"chain {chain} ends after {where} without reaching a scan input or scan_out")
            if len(ends) > 1:
                names = ", ".join(target for _, target, _ in ends[:3])
                raise CheckError(f"chain {chain} forks after {where} into {len(ends)} scan inputs or outputs: {names}")
            kind, target, flip = ends[0]
            inverted ^= flip
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise CheckError(f"chain {chain} ends on {target} after {len(members)} flops")
                break
            if target in owner:
                raise CheckError(f"chain {chain} reaches {target}, which is already on chain {owner[target]}")
            owner[target] = chain
            members.append(target)
            net = netlist.net(target, "Q")
        chains.append({"flops": members, "inverted": inverted})
    missing = sorted(flops - set(owner))
    if missing:
        raise CheckError(f"{len(missing)} scan flops are on no chain, for example {missing[0]}")
    return chains


def apply_case(netlist, chains, case, work):
    """Write a copy of the netlist with the case's edits."""
    settings = json.loads((case / "case.json").read_text())
    changes = []
    for edit in settings["edits"]:
        members = chains[edit["chain"]]["flops"]
        if not -len(members) <= edit["flop"] < len(members):
            raise CheckError(f"case {case.name}: chain {edit['chain']} has no flop {edit['flop']}")
        name = members[edit["flop"]]
        if "tie" in edit:
            value = f"1'b{edit['tie']}"
        else:
            source = edit["from"]
            value = "\\" + netlist.net(chains[source["chain"]]["flops"][source["flop"]], source["pin"]) + " "
        note(f"case {case.name}: {name} pin {edit['pin']} now connects to {value.strip()}")
        changes.append((name, edit["pin"], value))
    edited = work / f"{case.name}.v"
    edited.write_text(netlist.edited(changes))
    return edited


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default=str(ROOT / "build" / "simchk" / "scan"))
    parser.add_argument("--case", help="a tests/cases/scan_* folder whose edits are applied to a copy")
    parser.add_argument("--pattern", type=int, default=64, help="pattern bits shifted through each chain")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for each tool run")
    arguments = parser.parse_args()
    started = time.monotonic()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read and trace the netlist
    try:
        path = Path(arguments.netlist)
        if not path.exists():
            raise CheckError(f"no netlist at {path}")
        note(f"reading {path}")
        netlist = Netlist(path)
        if arguments.case:
            chains = trace_chains(netlist)
            path = apply_case(netlist, chains, Path(arguments.case), work)
            note(f"reading the edited copy {path}")
            netlist = Netlist(path)
        note(f"{len(netlist.cells)} instances, {len(scan_flops(netlist))} scan flops")
        chains = trace_chains(netlist)
        for index, chain in enumerate(chains):
            polarity = ", inverted" if chain["inverted"] else ""
            note(f"chain {index}: {len(chain['flops'])} flops from scan_in[{index}] to scan_out[{index}]{polarity}")
    except (CheckError, KeyError, ValueError, IndexError, OSError) as error:
        fail(SCRIPT, str(error))

    # Shift the pattern through all chains at once
    plusargs = [f"+pattern={arguments.pattern}"]
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={len(chain['flops'])}", f"+invert{index}={int(chain['inverted'])}"]
    try:
        sources = [str(BENCH)] + prepare_models(work) + [str(path)]
        lines = compile_and_run(sources, "tsa_scan_tb", work, "scan", plusargs=plusargs,
                                timeout=arguments.timeout, prefix="sim")
    except (CheckError, KeyError, ValueError, OSError) as error:
        fail(SCRIPT, str(error))

    # Read the results
    results = {}
    verdict = None
    problems = []
    for line in lines:
        if re.match(r"\S+: \$finish called at", line) or line.startswith("VCD info"):
            continue
        match = re.fullmatch(r"scan_tb: chain (\d+) length (\d+) compared (\d+) mismatches (\d+) "
                             r"unknown (\d+) first_error (-?\d+)", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            continue
        if line in ("scan_tb: PASS", "scan_tb: FAIL"):
            verdict = line.split()[-1]
            continue
        if re.fullmatch(r"scan_tb: (cycle \d+ of \d+|shifting .*)", line):
            continue
        problems.append(f"unexpected simulator output: {line}")
    for index, chain in enumerate(chains):
        if index not in results:
            problems.append(f"chain {index}: no result from the simulation")
            continue
        length, compared, mismatches, unknown, first = results[index]
        if length != len(chain["flops"]) or compared != arguments.pattern:
            problems.append(f"chain {index}: {compared} of {arguments.pattern} bits compared")
        if mismatches or unknown:
            problems.append(f"chain {index}: {mismatches} mismatches, {unknown} unknown, first at cycle {first}")
        else:
            note(f"chain {index}: {compared} bits out after {length} cycles, no mismatch, no unknown")
    if verdict is None:
        problems.append("the simulation gave no verdict")
    elif verdict == "FAIL" and not problems:
        problems.append("the simulation failed")
    for problem in problems:
        print(f"{SCRIPT}: FAIL {problem}", flush=True)
    if problems:
        sys.exit(1)
    total = sum(len(chain["flops"]) for chain in chains)
    note(f"PASS {CHAINS} chains, {total} flops, {arguments.pattern} bits through each, "
         f"{time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
