#!/usr/bin/env python3
"""Memory BIST and a bench case on the netlist, with zero delay or with delays from an SDF."""

import argparse
import hashlib
import json
import re
import subprocess
import sys
import time
from pathlib import Path

from netlist_sim import ROOT, CheckError, Netlist, kit_paths, prepare_models, run_logged

SCRIPT = "sdf_sim.py"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MACROS = [f"capture_bank{index}" for index in range(8)] + ["coef_mem", "chip_seq_bank0", "chip_seq_bank1"]
IDCODE = 0x15A7054B

# A run holds s_axis_tready low for March C- (10 operations on each of 256 addresses) plus the
# drain and restart around it, the same window as the testbench's mbist run
READY_LOW_CYCLES = (2560, 3200)

BENCH_FILES = ["tb/tsa_gate_model.sv", "tb/tsa_sram_models.sv"]
TRACE_FILES = ["tb/tsa_tb.sv", "tb/tsa_port_trace.sv"]
BIST_BENCH = ROOT / "tb" / "tsa_bist_tb.sv"
REPLAY_BENCH = ROOT / "tb" / "tsa_replay_tb.sv"
ANNOTATE = ROOT / "tb" / "tsa_sdf_annotate.sv"
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")


def note(message):
    print(f"{SCRIPT}: {message}", flush=True)


def existing(path, what):
    path = Path(path)
    if not path.exists():
        raise CheckError(f"no {what} at {path}")
    return path


def corner_name(corner):
    return CORNERS.get(corner, corner)


# ------------------------------------------------------------------
# SDF from the routed database and the sign-off's extraction

SDF_TCL = """\
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_db {odb}

# Take the plain names of the sign-off's extraction, where the tree builder escaped its slashes
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {{
    if {{[regsub -all {{\\\\/}} [$object getName] / plain]}} {{ $object rename $plain; incr renamed }}
}}
puts "sdf_sim: renamed $renamed instances and nets"

# Read the parasitics around the constraints as the sign-off's timing run does
proc read_parasitics {{}} {{
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER {spef}] 1]
    read_spef {spef}
    sta::set_path_divider /
}}
read_parasitics
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
cd {root}
source {sdc}
set_propagated_clock [all_clocks]
read_parasitics
report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_sdf -divider / -digits 4 {sdf}
puts "sdf_sim: SDF written"
"""


def signoff_libraries(sta_tcl):
    """The library list of the sign-off's timing script for one corner."""
    text = existing(sta_tcl, "sign-off timing script").read_text()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise CheckError(f"{sta_tcl} gives no library list")
    libraries = re.findall(r'"([^"]+)"', match.group(1))
    for library in libraries:
        existing(library, "Liberty file")
    return libraries


def write_sdf(arguments, corner, work, timeout):
    spef = existing(Path(arguments.spef_dir) / f"{corner}.spef", "SPEF")
    sta_tcl = Path(arguments.sta_tcl) if arguments.sta_tcl else \
        Path(arguments.spef_dir).parent / "timing" / "func" / corner / "sta.tcl"
    libraries = signoff_libraries(sta_tcl)
    odb = existing(arguments.odb or Path(arguments.netlist).with_suffix(".odb"), "database")
    sdf = work / f"{corner}.sdf"
    script = work / f"{corner}_sdf.tcl"
    script.write_text(SDF_TCL.format(libs=" ".join(libraries), odb=odb, spef=spef, root=ROOT,
                                     sdc=ROOT / "constraints" / "tsa_func.sdc", sdf=sdf))
    note(f"writing the SDF of {corner} from {odb.name} and {spef}")
    status, lines, seconds = run_logged(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                        work / f"{corner}_sdf.log", "openroad", timeout, echo=False)
    for line in lines:
        if line.startswith(("sdf_sim:", "Found ", "worst slack")):
            note(f"openroad: {line}")
    if status != 0 or "sdf_sim: SDF written" not in lines or not sdf.exists():
        raise CheckError(f"OpenROAD did not write the SDF, see {work / f'{corner}_sdf.log'}")
    missing = [line for line in lines if "STA-1648" in line or "not found" in line]
    if missing:
        raise CheckError(f"{len(missing)} SPEF names are not in the database, first: {missing[0]}")
    note(f"SDF written in {seconds:.0f} s")
    return sdf


# ------------------------------------------------------------------
# Netlist and SDF as Icarus takes them

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    """Split an SDF port path into instance and pin; a top-level port has no instance."""
    parts = re.split(r"(?<!\\)/", path)
    if len(parts) == 1:
        return None, unescape(path)
    return unescape("/".join(parts[:-1])), unescape(parts[-1])


def sdf_cells(text):
    """Split an SDF into its header and its CELL blocks."""
    starts = [match.start() for match in re.finditer(r"^ \(CELL\b", text, re.M)]
    if not starts:
        raise CheckError("the SDF holds no CELL")
    end = text.rstrip().rfind(")")
    blocks = [text[start:following] for start, following in zip(starts, starts[1:] + [end])]
    return text[:starts[0]], blocks


def delay_pair(fields, path):
    """The largest value of each of the rise and fall triples."""
    values = []
    for triple in re.findall(r"\(([^()]*)\)", fields)[:2]:
        numbers = [float(value) for value in triple.split(":") if value.strip()]
        if not numbers:
            raise CheckError(f"no delay in '{fields}' of {path}")
        values.append(max(numbers))
    if len(values) == 1:
        values.append(values[0])
    return values


def apply_edit(blocks, edit):
    """Scale or set every IOPATH delay of the cells the bad case names."""
    pattern = re.compile(edit["instance"])
    changed = 0
    for index, block in enumerate(blocks):
        match = re.search(r"\(INSTANCE ([^)]*)\)", block)
        if not match or not pattern.fullmatch(unescape(match.group(1))):
            continue

        def rewrite(number):
            value = float(number.group(0))
            value = value * edit["scale"] if "scale" in edit else edit["delay_ns"]
            return f"{value:.4f}"

        blocks[index] = re.sub(r"(\(IOPATH .*)$",
                               lambda line: re.sub(r"-?\d+\.\d+", rewrite, line.group(1)), block, flags=re.M)
        changed += 1
    if changed == 0:
        raise CheckError(f"no SDF cell matches {edit['instance']}")
    note(f"edited the delays of {changed} cells matching {edit['instance']}")


def splice(netlist, changes):
    """Replace (instance, pin) connections in one pass over the netlist text."""
    pieces = []
    position = 0
    for (start, end), value in sorted((netlist.spans[(name, pin)], value) for name, pin, value in changes):
        pieces += [netlist.text[position:start], value]
        position = end
    pieces.append(netlist.text[position:])
    return "".join(pieces)


def prepare_sdf(netlist_path, sdf_path, work, edit):
    """Write a netlist with the wire delays as delayed assigns, and the cell delays as an SDF."""
    netlist = Netlist(netlist_path)
    text = Path(sdf_path).read_text()
    header, blocks = sdf_cells(text)
    top = [block for block in blocks if re.search(r"\(INSTANCE\s*\)", block)]
    cells = [block for block in blocks if not re.search(r"\(INSTANCE\s*\)", block)]
    if len(top) != 1:
        raise CheckError(f"the SDF holds {len(top)} top-level CELL blocks, want 1")
    if edit:
        apply_edit(cells, edit)

    # Turn each wire delay into an assign in front of its load pin
    # Icarus applies INTERCONNECT only after a linear search of the 60,000 cells for each end,
    # which takes hours here, so the delays go into the netlist instead.
    vectors = set(re.findall(r"^\s*(?:input|output|inout)\s*\[\d+:\d+\]\s*(\w+)\s*;", netlist.text, re.M))

    def verilog(bit):
        base = re.match(r"(\w+)\[\d+\]$", bit)
        if SIMPLE_NAME.fullmatch(bit) or (base and base.group(1) in vectors) or re.match(r"\d+'", bit):
            return bit
        return f"\\{bit} "

    delayed = {}
    wires = []
    skipped = {"absent": 0, "port": 0}
    largest_port = 0.0
    for line in top[0].splitlines():
        match = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$", line)
        if not match:
            continue
        _, source = split_pin(match.group(1))
        instance, pin = split_pin(match.group(2))
        rise, fall = delay_pair(match.group(3), match.group(2))
        if instance is None:
            skipped["port"] += 1
            largest_port = max(largest_port, rise, fall)
            continue
        if instance not in netlist.cells:
            skipped["absent"] += 1
            continue
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        name, bit = (bus.group(1), int(bus.group(2))) if bus else (pin, None)
        bits = netlist.pins[instance].get(name)
        if bits is None:
            raise CheckError(f"the netlist has no pin {pin} on {instance}")
        position = 0 if bit is None else len(bits) - 1 - bit
        if not 0 <= position < len(bits):
            raise CheckError(f"the netlist's {instance} pin {name} has no bit {bit}")
        wire = f"sdf_wire_{len(wires)}"
        wires.append((wire, f" assign #({rise:.4f}, {fall:.4f}) {wire} = {verilog(bits[position])};\n"))
        delayed.setdefault((instance, name), {})[position] = wire
    changes = []
    for (instance, name), replaced in delayed.items():
        bits = [replaced.get(position, verilog(bit)) for position, bit in enumerate(netlist.pins[instance][name])]
        changes.append((instance, name, bits[0] if len(bits) == 1 else "{" + ", ".join(bits) + "}"))
    note(f"{len(wires)} wire delays placed at their load pins; {skipped['absent']} to cells missing from the "
         f"netlist (antenna diodes) and {skipped['port']} into output ports (at most {largest_port:.4f} ns) left out")
    edited = splice(netlist, changes)
    header_end = edited.index(");", edited.index("module")) + 2
    body = edited.rfind("endmodule")
    edited = (edited[:header_end] + "\n" + "".join(f" wire {wire};\n" for wire, _ in wires) + edited[header_end:body]
              + "".join(assign for _, assign in wires) + edited[body:])

    # Rename escaped instances with a dot, which Icarus's SDF reader takes for hierarchy
    before = len(netlist.cells)
    edited = re.sub(r"\\(\S*\.\S*)", lambda match: "\\" + match.group(1).replace(".", "_"), edited)
    names = re.findall(r"^\s*(?:sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\(", edited, re.M)
    if len(set(names)) != before:
        raise CheckError(f"renaming dotted instances left {len(set(names))} distinct names of {before}")
    netlist_copy = work / "netlist_sdf.v"
    netlist_copy.write_text("`timescale 1ns / 1ps\n" + edited)

    # Keep the cell delays that Icarus applies
    # It ignores COND and TIMINGCHECK entries and takes no bit select in an IOPATH. The macro's
    # Liberty times A_DOUT from A_CLK alone, bit by bit; the kit's model offers its read path under
    # A_BIST_CLK, which shares A_CLK's net in this netlist, so the slowest bit's arc goes there.
    kept = []
    for block in cells:
        block = re.sub(r"\n  \(TIMINGCHECK\n(?:    .*\n)*?  \)", "", block)
        block = re.sub(r"\n    \(COND [^\n]*\n     \(IOPATH [^\n]*\)", "", block)
        block = re.sub(r"\(INSTANCE ([^)]*)\)",
                       lambda match: "(INSTANCE " + match.group(1).replace("\\.", "_") + ")", block)
        arcs = re.findall(r"\n    \(IOPATH A_CLK A_DOUT\[\d+\] (.*)\)", block)
        if arcs:
            rises, falls = zip(*(delay_pair(fields, "A_DOUT") for fields in arcs))
            block = re.sub(r"\n    \(IOPATH A_CLK A_DOUT\[\d+\] .*\)", "", block)
            block = block.replace("   (ABSOLUTE", f"   (ABSOLUTE\n    (IOPATH A_BIST_CLK A_DOUT "
                                  f"({max(rises):.4f}::{max(rises):.4f}) ({max(falls):.4f}::{max(falls):.4f}))", 1)
        if re.search(r"\(IOPATH \S+\[", block):
            raise CheckError(f"an IOPATH with a bit select is left in {block.splitlines()[2].strip()}")
        kept.append(block)
    sdf_copy = work / "cells.sdf"
    sdf_copy.write_text(header + "".join(kept) + ")\n")
    note(f"{len(kept)} cells kept in {sdf_copy}")
    return netlist_copy, sdf_copy


# ------------------------------------------------------------------
# Reference trace of the bench case on the RTL

def reference_trace(arguments, work, timeout):
    """Run the testbench case on the RTL in Verilator and keep its port trace."""
    design = json.loads((ROOT / "design.json").read_text())
    sources = []
    if arguments.rtl_commit:
        copy = work / "rtl"
        copy.mkdir(parents=True, exist_ok=True)
        for name in design["files"]:
            result = subprocess.run(["git", "-C", str(ROOT), "show", f"{arguments.rtl_commit}:{name}"],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                raise CheckError(f"git show {arguments.rtl_commit}:{name} failed: {result.stderr.strip()}")
            target = copy / Path(name).name
            target.write_text(result.stdout)
            sources.append(target)
        note(f"RTL of commit {arguments.rtl_commit}")
    else:
        sources = [ROOT / name for name in design["files"]]
    sources = [ROOT / name for name in BENCH_FILES] + sources + [ROOT / name for name in TRACE_FILES]

    # Build once for a given set of sources
    objects = work / "reference"
    binary = objects / "reference"
    digest = hashlib.sha256(b"".join(path.read_bytes() for path in sources)).hexdigest()
    stamp = objects / "sources.sha256"
    if not binary.exists() or not stamp.exists() or stamp.read_text() != digest:
        note("building the reference bench in Verilator")
        command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--Mdir", str(objects),
                   "--cc", "--main", "--exe", "--prefix", "Vreference", "--top-module", "tsa_tb", "-o", "reference",
                   "--x-initial", "unique", "--x-assign", "unique"] + [str(path) for path in sources]
        status, lines, _ = run_logged(command, work / "verilate.log", "verilator", timeout, echo=False)
        if status != 0:
            raise CheckError(f"Verilator failed, see {work / 'verilate.log'}")
        status, lines, seconds = run_logged(["make", "-s", "-C", str(objects), "-f", "Vreference.mk", "-j", "1",
                                             "OPT_FAST=-O1", "OPT_GLOBAL=-O1"], work / "build.log", "make", timeout,
                                            echo=False)
        if status != 0 or not binary.exists():
            raise CheckError(f"the reference bench did not build, see {work / 'build.log'}")
        stamp.write_text(digest)
        note(f"reference bench built in {seconds:.0f} s")

    trace = work / f"{arguments.case}.trace"
    process = subprocess.run([str(binary), f"+test={arguments.case}", f"+period_ns={arguments.period_ns}",
                              f"+port_trace={trace}"], cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    (work / f"{arguments.case}.reference.log").write_text(process.stdout + process.stderr)
    if process.returncode != 0 or "BENCH PASS" not in process.stdout.splitlines() or not trace.exists():
        raise CheckError(f"the {arguments.case} run did not pass on the RTL, see "
                         f"{work / f'{arguments.case}.reference.log'}")
    count = sum(1 for _ in trace.open())
    note(f"{arguments.case} passed on the RTL, {count} trace lines")
    return trace, count


# ------------------------------------------------------------------
# Icarus runs

def compile_and_run(sources, tops, work, name, defines, plusargs, specify, timeout):
    image = work / f"{name}.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-gspecify" if specify else "-gno-specify", "-o", str(image)]
    if specify:
        command.append("-Tmax")
    else:
        command.append("-DFUNCTIONAL")
    for top in tops:
        command += ["-s", top]
    command += [f"-D{define}" for define in defines] + [str(path) for path in sources]
    note(f"{name}: compiling {len(sources)} files")
    status, lines, seconds = run_logged(command, work / f"{name}.compile.log", name, timeout, echo=False)
    if status != 0 or not image.exists():
        for line in [line for line in lines if "warning" not in line and "sorry: ifnone" not in line][-20:]:
            note(f"{name}: {line}")
        raise CheckError(f"iverilog failed with status {status}, see {work / f'{name}.compile.log'}")
    note(f"{name}: compiled in {seconds:.0f} s")
    status, lines, seconds = run_logged(["vvp", "-n", str(image)] + plusargs, work / f"{name}.sim.log", name, timeout)
    note(f"{name}: simulated in {seconds:.0f} s")
    if status != 0:
        raise CheckError(f"{name}: vvp failed with status {status}, see {work / f'{name}.sim.log'}")
    return lines, seconds


def common_lines(line, problems, label):
    """Judge the lines that every run may print; True when the line is taken."""
    if re.match(r"\S+: \$finish called at", line):
        return True
    if line.startswith("sdf: annotat"):
        return True
    if "SDF" in line or "VPI error" in line or "ERROR" in line:
        problems.append(f"{label}: {line}")
        return True
    return False


def judge_bist(lines, last_select, label):
    problems = []
    runs = []
    idcode = None
    finished = False
    for line in lines:
        if common_lines(line, problems, label):
            continue
        match = re.fullmatch(r"bist_tb: select (\d+) status ([0-9a-f]{4}) released ([0-9a-f]{4}) ready_low (\d+)", line)
        if match:
            runs.append((int(match.group(1)), int(match.group(2), 16), int(match.group(3), 16), int(match.group(4))))
            continue
        match = re.fullmatch(r"bist_tb: idcode ([0-9a-f]{8})", line)
        if match:
            idcode = int(match.group(1), 16)
            continue
        if re.fullmatch(r"bist_tb: finished after \d+ clk cycles", line):
            finished = True
            continue
        if re.fullmatch(r"bist_tb: (clk period .*|reset released at [\d.]+ ns, s_axis_tready 1)", line):
            continue
        problems.append(f"{label}: unexpected simulator output: {line}")

    if idcode != IDCODE:
        problems.append(f"{label}: IDCODE read {idcode if idcode is None else hex(idcode)}, want {IDCODE:#x}")
    selects = list(range(last_select + 1)) + ([0] if last_select > 0 else [])
    if [run[0] for run in runs] != selects:
        problems.append(f"{label}: runs for selects {[run[0] for run in runs]}, want {selects}")
    results = []
    for select, status, released, ready_low in runs:
        flags = (status >> 4) & 0x7FF
        passed = (status >> 2) & 1
        want_flags = 0 if select == 0 else 1 << (select - 1)
        failed = [MACROS[index] for index in range(len(MACROS)) if flags >> index & 1]
        results.append((select, status, passed, failed, ready_low))
        where = f"{label}: select {select}"
        if status & 0b1011 != 0b0011 or status >> 15:
            problems.append(f"{where}: status {status:04x}, want acknowledge and done without abort")
        if flags != want_flags or passed != (want_flags == 0):
            want = MACROS[select - 1] if select else "none"
            problems.append(f"{where}: pass {passed}, failing macros {', '.join(failed) or 'none'}; want {want}")
        if released != status & ~1:
            problems.append(f"{where}: status {released:04x} after the release, want {status & ~1:04x}")
        if not READY_LOW_CYCLES[0] <= ready_low <= READY_LOW_CYCLES[1]:
            problems.append(f"{where}: s_axis_tready low for {ready_low} cycles, want {READY_LOW_CYCLES[0]} "
                            f"to {READY_LOW_CYCLES[1]}")
    if not finished:
        problems.append(f"{label}: the BIST bench did not finish")
    return results, problems


def judge_replay(lines, trace_lines, label):
    problems = []
    summary = None
    mismatches = []
    for line in lines:
        if common_lines(line, problems, label):
            continue
        match = re.fullmatch(r"replay: (\d+) lines, (\d+) clk checks, (\d+) beats, (\d+) tck checks, (\d+) mismatches",
                             line)
        if match:
            summary = [int(value) for value in match.groups()]
            continue
        if line.startswith("replay: mismatch at "):
            mismatches.append(line)
            continue
        if re.fullmatch(r"replay: (playing .*|\d+ clk edges, \d+ mismatches)", line):
            continue
        problems.append(f"{label}: unexpected simulator output: {line}")
    if summary is None:
        problems.append(f"{label}: the replay gave no summary")
        return None, problems
    count, clk_checks, beats, tck_checks, mismatched = summary
    if count != trace_lines:
        problems.append(f"{label}: {count} of {trace_lines} trace lines played")
    if clk_checks == 0 or beats == 0:
        problems.append(f"{label}: {clk_checks} clk checks and {beats} output beats compared")
    if mismatched:
        first = mismatches[0][len("replay: "):] if mismatches else "not printed"
        problems.append(f"{label}: {mismatched} mismatches, first: {first}")
    return summary, problems


# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist (6_final.v)")
    parser.add_argument("--odb", help="routed database for the SDF, by default beside the netlist")
    parser.add_argument("--spef-dir", help="the sign-off's parasitics folder, with <corner>.spef")
    parser.add_argument("--sta-tcl", help="the sign-off's timing script whose libraries are read, by default "
                        "<spef-dir>/../timing/func/<corner>/sta.tcl")
    parser.add_argument("--sdf", help="an SDF written before, instead of --spef-dir")
    parser.add_argument("--corner", default="none", help="slow, fast, a full corner name, or none for zero delay")
    parser.add_argument("--case", default="latency", help="testbench run to replay on the netlist, or none")
    parser.add_argument("--rtl-commit", help="take the reference RTL from this commit instead of the tree")
    parser.add_argument("--bist", type=int, default=11,
                        help="last fault injection select of the BIST runs, -1 for none")
    parser.add_argument("--period-ns", type=float, default=7.518, help="clk period")
    parser.add_argument("--edit", help="a tests/cases/sdf_sim_* folder whose case.json edits the SDF")
    parser.add_argument("--work", default=str(ROOT / "build" / "simchk" / "sdf"))
    parser.add_argument("--timeout", type=int, default=14400, help="seconds allowed for each tool run")
    arguments = parser.parse_args()
    started = time.monotonic()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    problems = []
    report = []

    try:
        netlist = existing(arguments.netlist, "netlist")
        corner = corner_name(arguments.corner)
        delays = corner != "none"
        edit = None
        if arguments.edit:
            edit = json.loads((existing(arguments.edit, "case folder") / "case.json").read_text())
        if not delays and (edit or arguments.sdf or arguments.spef_dir):
            raise CheckError("an SDF, a SPEF folder or an SDF edit needs --corner slow or fast")
        if arguments.case == "none" and arguments.bist < 0:
            raise CheckError("nothing to run: --case none and --bist -1")
        label = corner if delays else "zero delay"
        note(f"{netlist}, {label}, clk period {arguments.period_ns} ns")

        # Delays
        if delays:
            if arguments.sdf:
                sdf = existing(arguments.sdf, "SDF")
            elif arguments.spef_dir:
                sdf = write_sdf(arguments, corner, work, arguments.timeout)
            else:
                raise CheckError("give --sdf or --spef-dir with --corner")
            netlist_copy, cells_sdf = prepare_sdf(netlist, sdf, work, edit)
            kit = kit_paths()
            sram = kit["sram"]
            design = json.loads((ROOT / "design.json").read_text())
            models = [kit["stdcell"], kit["udp"]] + [sram / f"{name}.v" for name in design["macros"]]
            models.append(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
            sources = [ANNOTATE] + models + [netlist_copy]
            plusargs = [f"+sdf={cells_sdf}"]
        else:
            sources = prepare_models(work) + [netlist]
            plusargs = []
        plusargs.append(f"+period_ns={arguments.period_ns}")

        # Memory BIST on every macro and every fault injection select
        if arguments.bist >= 0:
            tops = ["tsa_bist_tb"] + (["tsa_sdf_annotate"] if delays else [])
            defines = ["TSA_SDF_SCOPE=tsa_bist_tb.dut"] if delays else []
            lines, seconds = compile_and_run([BIST_BENCH] + sources, tops, work, "bist", defines,
                                             plusargs + [f"+last_select={arguments.bist}"], delays, arguments.timeout)
            results, found = judge_bist(lines, arguments.bist, "bist")
            problems += found
            for select, status, passed, failed, ready_low in results:
                note(f"bist: select {select}: status {status:04x}, pass {passed}, failing "
                     f"{', '.join(failed) or 'none'}, s_axis_tready low {ready_low} cycles")
            report.append(f"BIST {len(results)} runs in {seconds:.0f} s")

        # A testbench case, replayed from its run on the RTL
        if arguments.case != "none":
            trace, count = reference_trace(arguments, work, arguments.timeout)
            tops = ["tsa_replay_tb"] + (["tsa_sdf_annotate"] if delays else [])
            defines = ["TSA_SDF_SCOPE=tsa_replay_tb.dut"] if delays else []
            lines, seconds = compile_and_run([REPLAY_BENCH] + sources, tops, work, "replay", defines,
                                             plusargs + [f"+port_trace={trace}"], delays, arguments.timeout)
            summary, found = judge_replay(lines, count, "replay")
            problems += found
            if summary:
                note(f"replay: {arguments.case}: {summary[1]} clk edges and {summary[3]} tck edges compared, "
                     f"{summary[2]} output beats, {summary[4]} mismatches")
            report.append(f"{arguments.case} replay in {seconds:.0f} s")
    except (CheckError, KeyError, ValueError, OSError, subprocess.TimeoutExpired) as error:
        problems.append(str(error))

    for problem in problems[:40]:
        print(f"{SCRIPT}: FAIL {problem}", flush=True)
    if len(problems) > 40:
        print(f"{SCRIPT}: FAIL {len(problems) - 40} more problems", flush=True)
    minutes = (time.monotonic() - started) / 60
    if problems:
        note(f"FAIL after {minutes:.1f} min")
        sys.exit(1)
    note(f"PASS in {minutes:.1f} min: {'; '.join(report)}")


if __name__ == "__main__":
    main()
