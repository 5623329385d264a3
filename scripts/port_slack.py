#!/usr/bin/env python3
"""Worst slack from and to each group of ports, as an RST table."""

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

SCRIPT = "port_slack.py"
ROOT = Path(__file__).resolve().parent.parent
HANDOFF_MK = ROOT / "flow" / "handoff.mk"
MODES = ("func", "mbist", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MAX_JOBS = 4
# Group, direction, ports and budget text, in the order of the table
GROUPS = [
    ("``s_axis_*`` inputs", "in", "s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid", ["3.4 / 0"]),
    ("``s_axis_tready``", "out", "s_axis_tready", ["3.4 / 0"]),
    ("``m_axis_*``", "out", "m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid", ["3.0 / 0"]),
    ("``tms``, ``tdi``", "in", "tms tdi", ["20 / 0 on ``tck``"]),
    ("``tdo``, ``tdo_en``", "out", "tdo tdo_en", ["20 / 0 on ``tck``"]),
    ("``scan_in``", "in", "scan_in[*]", ["3.759 / 0, and", "20 / 0 in ``shift``"]),
    ("``scan_out``", "out", "scan_out[*]", ["as ``scan_in``"]),
    ("``rst_n``", "in", "rst_n", ["at most 7.518"]),
    ("``trst_n``", "in", "trst_n", ["at most 20"]),
    ("``scan_en``", "in", "scan_en", ["20 / 0 in ``shift``,", "held at 0 otherwise"]),
    ("``test_mode``", "in", "test_mode", ["held constant"]),
]
CLOCK_PORTS = ("clk", "tck")
SIDES = ("max", "min")

SESSION = r'''
proc say {message} { puts "port_slack.tcl: $message" }
set started [clock seconds]
if {[catch {

# Load the routed block
foreach lib $libs { read_liberty $lib }
read_db $db
set block [ord::get_db_block]
foreach item [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$item getName] / plain]} { $item rename $plain }
}

# Read the SPEF, whose names are divided by '|' since the flat names hold '/'
# Reading an arrival makes the timer keep each net's reduced model, so the SPEF is read again
# after the constraints, whose budgets ask for the mean clock arrival.
proc read_parasitics {} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
    read_spef $::spef
    sta::set_path_divider /
}
read_parasitics
say "read [llength [$block getInsts]] instances and $spef, [expr {[clock seconds] - $started}] s"

# Accept an unannotated driver only where its net has no load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "cannot read report_parasitic_annotation"
}
if {$partial > 0} {
    set names [regexp -all -inline -line {^ \S+$} [string range $report [string first partially $report] end]]
    error "$partial drivers are partly without parasitics: [join [lmap name $names { string trim $name }] {, }]"
}
set loaded 0
foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} { error "cannot find the unannotated driver $name" }
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr loaded
        say "$name drives a load without parasitics"
    }
}
if {$loaded > 0} { error "$loaded loaded nets have no parasitics" }
say "parasitics on every loaded net, $unannotated unloaded drivers left out"

# Constrain the mode with propagated clocks
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
say "constrained by $sdc, [expr {[clock seconds] - $started}] s"

# Measure each port group
set covered {}
foreach {group direction patterns} $groups {
    set ports {}
    foreach pattern $patterns {
        set matched [get_ports -quiet $pattern]
        if {![llength $matched]} { error "$pattern of group $group matches no port" }
        lappend ports {*}$matched
    }
    foreach port $ports { lappend covered [get_full_name $port] }

    # Mark a group that the mode holds constant
    set free 0
    foreach port $ports {
        if {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] ni {0 1}} { set free 1 }
    }
    if {!$free} {
        foreach side {max min} { puts [join [list result $group $side constant] \t] }
        continue
    }

    # Find the worst path of each side from or to the group
    set side_key [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach side {max min} {
        set worst ""
        foreach end [find_timing_paths $side_key $ports -path_delay $side -group_path_count 1 -sort_by_slack] {
            # Skip an unconstrained end, whose slack is infinite
            set slack [$end slack]
            if {$slack > 1e-3} continue
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
            }
        }
        if {$worst eq ""} {
            puts [join [list result $group $side none] \t]
        } else {
            lassign $worst slack from to
            puts [join [list result $group $side [format %.6f [expr {$slack * 1e9}]] $from $to] \t]
        }
    }
}

# List the ports that no group holds
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[sta::port_direction $port] in {power ground} || $name in $clock_ports || $name in $covered} continue
    puts [join [list ungrouped $name] \t]
}

} message]} {
    puts "port_slack.tcl: FAIL $message"
    exit 1
}
say "finished in [expr {[clock seconds] - $started}] s"
exit 0
'''


# Progress goes to stderr, so that stdout holds the table alone
def say(message):
    print(f"{SCRIPT}: {message}", file=sys.stderr, flush=True)


def fail(message):
    print(f"{SCRIPT}: FAIL {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def tcl_word(text):
    if any(character in text for character in "{}\\\n"):
        fail(f"cannot pass {text!r} to the timer")
    return "{" + text + "}"


def tcl_list(words):
    return "[list " + " ".join(tcl_word(word) for word in words) + "]"


def corner_libraries():
    """The Liberty files of each corner, as the hand-off views read them."""
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    target = "port-slack-libraries"
    rule = f"{target}: ; @$(foreach corner,$(HANDOFF_CORNERS),echo $(HANDOFF_CORNER_$(corner)) " \
           f"$(call handoff_libs,$(corner));)"
    status = subprocess.run(["make", "-s", "--no-print-directory", "-f", str(HANDOFF_MK), "--eval", rule, target],
                            cwd=ROOT, capture_output=True, text=True)
    if status.returncode != 0:
        fail(f"cannot read the corners' libraries from {HANDOFF_MK}: {status.stderr.strip()}")
    libraries = {}
    for line in status.stdout.splitlines():
        corner, *files = line.split()
        libraries[corner] = [Path(file) for file in files]
    for corner in CORNERS:
        if len(libraries.get(corner, [])) != 3:
            fail(f"{HANDOFF_MK} gives {len(libraries.get(corner, []))} Liberty files for {corner}, three expected")
    return libraries


def session_script(libraries, db, spef, sdc):
    groups = [word for name, direction, ports, _ in GROUPS for word in (name, direction, ports)]
    settings = [
        f"set libs {tcl_list(str(library) for library in libraries)}",
        f"set db {tcl_word(str(db))}",
        f"set spef {tcl_word(str(spef))}",
        f"set sdc {tcl_word(str(sdc))}",
        f"set groups {tcl_list(groups)}",
        f"set clock_ports {tcl_list(CLOCK_PORTS)}",
    ]
    return "# Port slack of one mode and corner\n\n" + "\n".join(settings) + "\n" + SESSION


def read_results(log):
    """The session's slack of each group and side, or a problem."""
    results = {}
    for line in log.read_text(errors="replace").splitlines():
        fields = line.split("\t")
        if fields[0] == "ungrouped":
            return None, f"port {fields[1] if len(fields) > 1 else '?'} is in no group"
        if fields[0] != "result":
            continue
        if len(fields) not in (4, 6) or fields[2] not in SIDES:
            return None, f"cannot parse {line!r}"
        group, side, value = fields[1:4]
        if (group, side) in results:
            return None, f"{group} {side} is given twice"
        if len(fields) == 4:
            if value not in ("none", "constant"):
                return None, f"cannot parse {line!r}"
            results[(group, side)] = (value, "", "")
            continue
        try:
            results[(group, side)] = (float(value), fields[4], fields[5])
        except ValueError:
            return None, f"cannot parse {line!r}"
    missing = [f"{name} {side}" for name, _, _, _ in GROUPS for side in SIDES if (name, side) not in results]
    if missing:
        return None, f"no slack for {', '.join(missing)}"
    return results, None


def run_session(mode, corner, libraries, db, spef, work, timeout):
    folder = work / mode / corner
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "ports.tcl"
    script.write_text(session_script(libraries, db, spef, ROOT / "constraints" / f"tsa_{mode}.sdc"))
    log = folder / "ports.log"
    started = time.monotonic()
    with log.open("w") as handle:
        try:
            status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                    cwd=folder, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return mode, corner, None, f"the session ran past {timeout} s, see {log}"
    seconds = time.monotonic() - started
    text = log.read_text(errors="replace")
    if status != 0 or "port_slack.tcl: finished" not in text:
        reason = [line for line in text.splitlines() if "FAIL" in line or line.startswith("Error")]
        return mode, corner, None, f"the session failed (exit {status}) after {seconds:.0f} s: " \
                                   f"{reason[-1] if reason else 'no FAIL line'}, see {log}"
    results, problem = read_results(log)
    if problem:
        return mode, corner, None, f"{problem}, see {log}"
    return mode, corner, results, f"done in {seconds:.0f} s"


def worst(results, modes, group, side):
    """The worst slack of a group over modes and corners, as (slack, mode, corner, from, to) or a word."""
    found = [(results[(mode, corner)][(group, side)], mode, corner) for mode in modes for corner in CORNERS]
    timed = [(value[0], mode, corner, value[1], value[2]) for value, mode, corner in found
             if not isinstance(value[0], str)]
    if timed:
        return min(timed)
    words = {value[0] for value, _, _ in found}
    return "not timed" if words == {"constant"} else "none"


def cell(result):
    return result if isinstance(result, str) else f"{result[0]:.3f}"


def table(rows, run):
    heads = [["Ports", "", ""], ["Dir", "", ""], ["Budget, max / min", "(ns)", ""],
             ["``func`` and", "``mbist``", "setup (ns)"], ["``func`` and", "``mbist``", "hold (ns)"],
             ["``shift``", "setup (ns)", ""], ["``shift``", "hold (ns)", ""]]
    widths = [max(len(text) for text in head) for head in heads]
    for row in rows:
        widths = [max(width, *(len(text) for text in column)) for width, column in zip(widths, row)]
    rule = "  ".join("=" * width for width in widths)

    def lines(columns):
        depth = max(len(column) for column in columns)
        padded = [column + [""] * (depth - len(column)) for column in columns]
        return ["   " + "  ".join(padded[index][level].ljust(width) for index, width in enumerate(widths)).rstrip()
                for level in range(depth)]

    out = [f".. table:: Worst slack at the ports in every mode and corner (run {run})", "", "   " + rule]
    out += lines([[text for text in head if text] for head in heads])
    out.append("   " + rule)
    for row in rows:
        out += lines(row)
    out += ["   " + rule, ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="the final database, e.g. build/flow/results/.../6_final.odb")
    parser.add_argument("--parasitics", required=True, help="the sign-off's extraction folder, with CORNER.spef")
    parser.add_argument("--run", required=True, help="run number for the table's title")
    parser.add_argument("--work", default=str(ROOT / "build" / "port_slack"), help="folder for the sessions")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"sessions side by side, at most {MAX_JOBS}")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds that one session may take")
    arguments = parser.parse_args()
    if not 1 <= arguments.jobs <= MAX_JOBS:
        fail(f"--jobs must be 1 to {MAX_JOBS}")
    db = Path(arguments.db).resolve()
    parasitics = Path(arguments.parasitics).resolve()
    work = Path(arguments.work).resolve()

    # Check every input before the first session
    libraries = corner_libraries()
    inputs = [db] + [parasitics / f"{corner}.spef" for corner in CORNERS]
    inputs += [ROOT / "constraints" / f"tsa_{mode}.sdc" for mode in MODES]
    inputs += sorted({library for files in libraries.values() for library in files})
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")
    say(f"database {db}, extraction {parasitics}")
    for corner in CORNERS:
        say(f"{corner}: {' '.join(library.name for library in libraries[corner])}")

    # Time every mode and corner in a session of its own
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    say(f"timing {len(sessions)} sessions, {arguments.jobs} at a time, in {work}")
    results = {}
    failures = []
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_session, mode, corner, libraries[corner], db, parasitics / f"{corner}.spef",
                               work, arguments.timeout) for mode, corner in sessions]
        for count, future in enumerate(as_completed(futures), 1):
            mode, corner, found, note = future.result()
            say(f"{mode} {corner}: {note} ({count} of {len(sessions)})")
            if found is None:
                failures.append(f"{mode} {corner}: {note}")
            else:
                results[(mode, corner)] = found
    if failures:
        fail(f"{len(failures)} of {len(sessions)} sessions failed, the first {failures[0]}")

    # Compare func with mbist, which the table puts in one column
    for name, _, _, _ in GROUPS:
        for side in SIDES:
            func, mbist = worst(results, ["func"], name, side), worst(results, ["mbist"], name, side)
            if cell(func) != cell(mbist):
                say(f"{name} {side}: func {cell(func)} and mbist {cell(mbist)} differ, the table gives the worse")

    # Report where each worst path lies
    rows = []
    for name, direction, _, budget in GROUPS:
        figures = []
        for modes in (["func", "mbist"], ["shift"]):
            for side in SIDES:
                result = worst(results, modes, name, side)
                figures.append(cell(result))
                if not isinstance(result, str):
                    slack, mode, corner, start, end = result
                    say(f"{name} {'/'.join(modes)} {'setup' if side == 'max' else 'hold'}: {slack:.3f} ns in "
                        f"{mode} at {corner}, {start} to {end}")
        rows.append([[name], [direction], budget] + [[figure] for figure in figures])

    # Print the table
    command = f"python3 scripts/{SCRIPT} --db {arguments.db} --parasitics {arguments.parasitics} --run {arguments.run}"
    print(f".. Generated by: {command}")
    print()
    print(table(rows, arguments.run))


if __name__ == "__main__":
    main()
