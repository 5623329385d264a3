"""Parasitic estimates against the sign-off extraction."""
import argparse
import csv
import math
import os
import re
import statistics
import sys

import numpy

ESTIMATES = ("place", "grt", "place_rc", "grt_rc", "nominal")
LABELS = {"place": "placement, setRC.tcl", "grt": "global route, setRC.tcl", "place_rc": "placement, layer_rc.tcl",
          "grt_rc": "global route, layer_rc.tcl", "nominal": "extraction, nominal C",
          "signoff": "sign-off SPEF"}
SETUP_ROLES = ("setup", "output setup")
HOLD_ROLES = ("hold", "output hold")
# Corner and check of each reference set: setup at the slow corner, hold at the fast and typical ones
REFERENCES = (("slow", "max"), ("fast", "min"), ("typ", "min"))
ROUTING = ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CUTS = ("Via1", "Via2", "Via3", "Via4", "TopVia1")
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}
LOCAL_UM = 25.0
LONG_UM = 500.0
DETOUR = 1.5


def norm(name):
    return name.replace("\\", "")


def pin_key(name):
    """STA's inst/pin and SPEF's inst:pin as one key."""
    name = norm(name)
    if ":" in name:
        return name
    cut = name.rfind("/")
    return name if cut < 0 else name[:cut] + ":" + name[cut + 1:]


def read_rows(path):
    csv.field_size_limit(1 << 30)
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def floats(row, *keys):
    return [float(row[key]) for key in keys]


def parse_spef(path, want_pins=False):
    """Total C (fF) and summed R (ohm) per net, and each pin's net and cell when asked."""
    nets = {}
    pins = {}
    cells = {}
    names = {}
    c_scale = 1e3
    r_scale = 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = norm(names.get(fields[1], fields[1]))
                nets[net] = [float(fields[2]) * c_scale, 0.0, 0]
                section = "net"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
                else:
                    section = None
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3]) * r_scale
                    nets[net][2] += 1
            elif section == "conn" and want_pins and line.startswith("*I"):
                fields = line.split()
                instance, _, port = fields[1].rpartition(":")
                key = norm(names.get(instance, instance)) + ":" + port
                pins[key] = net
                if "*D" in fields:
                    cells[key] = fields[fields.index("*D") + 1]
            elif section == "conn" and want_pins and line.startswith("*P"):
                fields = line.split()
                pins[norm(names.get(fields[1], fields[1]))] = net
    return nets, pins, cells


def stats(values):
    values = [value for value in values if value is not None and not math.isnan(value)]
    if not values:
        return None
    return {
        "n": len(values),
        "mean": statistics.fmean(values),
        "median": statistics.median(values),
        "std": statistics.pstdev(values) if len(values) > 1 else 0.0,
        "min": min(values),
        "max": max(values),
    }


def table(headers, rows):
    """An RST simple table."""
    cells = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def fmt(value, digits=3):
    return "n/a" if value is None else f"{value:+.{digits}f}"


def command_refs(args):
    """Write the sign-off's worst paths of each reference set for the estimates to time again."""
    for corner, side in REFERENCES:
        rows = read_rows(os.path.join(args.work, f"signoff_{corner}.ends.tsv"))
        roles = SETUP_ROLES if side == "max" else HOLD_ROLES
        chosen = [row for row in rows if row["side"] == side and row["role"] in roles and row["data_pins"]]
        chosen.sort(key=lambda row: float(row["slack"]))
        chosen = chosen[:args.top]
        path = os.path.join(args.work, f"refs_{corner}.tsv")
        with open(path, "w") as out:
            for rank, row in enumerate(chosen):
                data = row["data_pins"].split()
                through = data[:-1] if row["launch_pins"] else data[1:-1]
                out.write("\t".join([f"{corner}:{side}:{rank}", side, row["endpoint"], row["startpoint"],
                                     " ".join(through)]) + "\n")
        print(f"compare: {len(chosen)} reference paths written to {path}", flush=True)
    return 0


def command_eco_paths(args):
    """The sign-off's worst path of each reference set, as corner, check, launch pin and endpoint."""
    words = []
    for corner, side in REFERENCES:
        rows = read_rows(os.path.join(args.work, f"signoff_{corner}.ends.tsv"))
        roles = SETUP_ROLES if side == "max" else HOLD_ROLES
        chosen = min((row for row in rows if row["side"] == side and row["role"] in roles),
                     key=lambda row: float(row["slack"]))
        words += [corner, side, "{" + chosen["startpoint"] + "}", "{" + chosen["endpoint"] + "}"]
    print(" ".join(words))
    return 0


def routed_length(row):
    return sum(float(row[f"len_{layer}"]) for layer in ROUTING)


def worst_by_endpoint(rows, side, roles):
    """Each endpoint's worst row of the check; an endpoint can end paths of several path groups."""
    worst = {}
    for row in rows:
        if row["side"] != side or row["role"] not in roles:
            continue
        key = norm(row["endpoint"])
        if key not in worst or float(row["slack"]) < float(worst[key]["slack"]):
            worst[key] = row
    return worst


def breakdown(row, side):
    """Slack and its parts in ns: launch clock, capture clock, data, and the rest of the required time."""
    slack, arrival, required, launch, capture = floats(row, "slack", "arrival", "required", "launch", "capture")
    data = arrival - launch
    other = required - capture
    return {"slack": slack, "launch": launch, "capture": capture, "data": data, "other": other}


def delta_parts(estimate, reference, side):
    """Slack error split into clock, data and check parts, each as its contribution to the slack."""
    sign = 1.0 if side == "max" else -1.0
    clock = sign * ((estimate["capture"] - reference["capture"]) - (estimate["launch"] - reference["launch"]))
    data = -sign * (estimate["data"] - reference["data"])
    other = sign * (estimate["other"] - reference["other"])
    return {"slack": estimate["slack"] - reference["slack"], "clock": clock, "data": data, "other": other}


def arcs(row, pin_nets):
    """Wire and cell delays of the data path, from the arrival at each pin."""
    pins = row["data_pins"].split()
    times = [float(value) for value in row["data_arrivals"].split()]
    wires = []
    cells = []
    for index in range(len(pins) - 1):
        first = pin_nets.get(pin_key(pins[index]))
        second = pin_nets.get(pin_key(pins[index + 1]))
        delay = times[index + 1] - times[index]
        if first is not None and first == second:
            wires.append((first, delay))
        else:
            cells.append((pins[index + 1], delay))
    return wires, cells


def fit(matrix, target, names):
    """Least squares coefficients, with the columns that never occur left at zero."""
    matrix = numpy.asarray(matrix, dtype=float)
    target = numpy.asarray(target, dtype=float)
    used = [index for index in range(matrix.shape[1]) if numpy.any(matrix[:, index] > 0)]
    solution, *_ = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)
    coefficients = dict.fromkeys(names, None)
    for index, value in zip(used, solution):
        coefficients[names[index]] = float(value)
    predicted = matrix[:, used] @ solution
    residual = float(numpy.sqrt(numpy.mean((predicted - target) ** 2)))
    return coefficients, residual


def command_report(args):
    work = args.work
    out = []

    def say(text=""):
        out.append(text)
        print(text, flush=True)

    # Parasitics of every net under each source
    print("compare: reading SPEF files", flush=True)
    spef = {}
    pin_nets = {}
    pin_cells = {}
    for corner in ("slow", "fast", "typ"):
        signoff_file = os.path.join(args.signoff_spef, f"{SIGNOFF_CORNERS[corner]}.spef")
        spef[("signoff", corner)], pins, cells = parse_spef(signoff_file, want_pins=corner == "slow")
        if corner == "slow":
            pin_nets, pin_cells = pins, cells
    spef[("place", "slow")] = parse_spef(os.path.join(work, "place_slow.spef"))[0]
    # A partial run without the global-route estimate is reported for the placement estimate alone
    estimates = [method for method in ESTIMATES if os.path.exists(os.path.join(work, f"{method}_typ.retimed.tsv"))]
    if "place" not in estimates:
        raise SystemExit("compare: the placement estimate's timing is missing")
    for method in estimates:
        if method == "nominal":
            spef[(method, "slow")] = spef[("signoff", "typ")]
        else:
            spef[(method, "slow")] = parse_spef(os.path.join(work, f"{method}_slow.spef"))[0]
    wires = {norm(row["net"]): row for row in read_rows(os.path.join(work, "wires.tsv"))}
    flow = parse_set_rc(args.set_rc)

    # Routed length over the placement estimate's Steiner length, net by net
    detour = {}
    for net, row in wires.items():
        estimate = spef[("place", "slow")].get(net)
        unit = flow["clock" if row["type"] == "CLOCK" else "signal"][1]
        routed = sum(float(row[f"len_{layer}"]) for layer in ROUTING)
        if estimate is not None and estimate[0] > 0 and routed > 0:
            detour[net] = routed / (estimate[0] / unit)

    # The timing of this reproduction against the sign-off's own endpoint list
    say("Reproduction of the sign-off timing")
    say()
    rows = []
    for corner in ("slow", "fast", "typ"):
        facts = os.path.join(args.signoff_timing, SIGNOFF_CORNERS[corner], "sta.tsv")
        signoff = {}
        with open(facts) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack":
                    key = (fields[1], fields[2], norm(fields[5]))
                    signoff[key] = min(float(fields[4]), signoff.get(key, math.inf))
        mine = {}
        for row in read_rows(os.path.join(work, f"signoff_{corner}.ends.tsv")):
            key = (row["side"], row["role"], norm(row["endpoint"]))
            mine[key] = min(float(row["slack"]), mine.get(key, math.inf))
        common = set(signoff) & set(mine)
        worst = max((abs(signoff[key] - mine[key]) for key in common), default=None)
        rows.append([corner, len(signoff), len(mine), len(common), "n/a" if worst is None else f"{worst * 1e3:.2f}"])
    say(table(["Corner", "Sign-off endpoints", "Reproduced", "Matched", "Largest difference (ps)"], rows))
    say()

    # Worst slacks of each source
    say("Worst slacks, func mode (ns)")
    say()
    ends = {}
    rows = []
    methods = estimates + ["signoff"]
    for method in methods:
        for corner in ("slow", "fast", "typ"):
            path = os.path.join(work, f"{method}_{corner}.ends.tsv")
            ends[(method, corner)] = read_rows(path)
    for corner, side in REFERENCES + (("slow", "min"),):
        roles = SETUP_ROLES if side == "max" else HOLD_ROLES
        row = [corner, "setup" if side == "max" else "hold"]
        for method in methods:
            slacks = [float(end["slack"]) for end in ends[(method, corner)]
                      if end["side"] == side and end["role"] in roles]
            negative = [slack for slack in slacks if slack < 0]
            row.append(f"{min(slacks):+.3f} ({len(negative)}, {sum(negative):.2f})")
        rows.append(row)
    for corner in ("slow",):
        row = [corner, "recovery"]
        for method in methods:
            slacks = [float(end["slack"]) for end in ends[(method, corner)] if end["role"] == "recovery"]
            negative = [slack for slack in slacks if slack < 0]
            row.append(f"{min(slacks):+.3f} ({len(negative)}, {sum(negative):.2f})")
        rows.append(row)
    say(table(["Corner", "Check"] + [f"{LABELS[method]}: WNS (violators, TNS)" for method in methods], rows))
    say()

    # Endpoint by endpoint, every endpoint of each check
    say("Slack error of every endpoint against the sign-off (ns), estimate minus sign-off")
    say()
    rows = []
    for corner, side in REFERENCES:
        roles = SETUP_ROLES if side == "max" else HOLD_ROLES
        reference = {key: float(end["slack"])
                     for key, end in worst_by_endpoint(ends[("signoff", corner)], side, roles).items()}
        near = sorted(reference.values())[min(len(reference) - 1, 999)]
        for method in estimates:
            errors = []
            close = []
            for key, end in worst_by_endpoint(ends[(method, corner)], side, roles).items():
                if key not in reference:
                    continue
                error = float(end["slack"]) - reference[key]
                errors.append(error)
                if reference[key] <= near:
                    close.append(error)
            every = stats(errors)
            worst = stats(close)
            high = float(numpy.percentile(close, 90))
            rows.append([corner, "setup" if side == "max" else "hold", LABELS[method], every["n"],
                         fmt(every["mean"]), f"{every['std']:.3f}", fmt(worst["mean"]), f"{worst['std']:.3f}",
                         fmt(worst["min"]), fmt(high), fmt(worst["max"])])
    say(table(["Corner", "Check", "Source", "Endpoints", "Mean", "Std", "Mean, worst 1000", "Std, worst 1000",
               "Min, worst 1000", "90th percentile, worst 1000", "Max, worst 1000"], rows))
    say()

    # Endpoint by endpoint, by the kind of the sign-off's worst path to it
    say("Slack error of every endpoint by path class, estimate minus sign-off (ns, mean), "
        "each endpoint's own worst path")
    say()

    def endpoint_class(row):
        start = pin_key(row["startpoint"])
        end = pin_key(row["endpoint"])
        if "/" not in norm(row["startpoint"]) or "/" not in norm(row["endpoint"]):
            return "port"
        if pin_cells.get(start, "").startswith("RM_IHPSG13"):
            return "SRAM read"
        if pin_cells.get(end, "").startswith("RM_IHPSG13"):
            return "SRAM write"
        if "lgcp" in pin_cells.get(end, ""):
            return "clock gate enable"
        return "register to register"

    rows = []
    for corner, side in REFERENCES:
        roles = SETUP_ROLES if side == "max" else HOLD_ROLES
        reference = worst_by_endpoint(ends[("signoff", corner)], side, roles)
        for method in estimates:
            groups = {}
            for key, end in worst_by_endpoint(ends[(method, corner)], side, roles).items():
                base = reference.get(key)
                if base is None:
                    continue
                parts = delta_parts(breakdown(end, side), breakdown(base, side), side)
                groups.setdefault(endpoint_class(base), []).append(parts)
            for label in ("register to register", "SRAM read", "SRAM write", "clock gate enable", "port"):
                group = groups.get(label, [])
                if not group:
                    continue
                means = {part: statistics.fmean(parts[part] for parts in group)
                         for part in ("slack", "clock", "data", "other")}
                spread = statistics.pstdev(parts["slack"] for parts in group) if len(group) > 1 else 0.0
                rows.append([corner, "setup" if side == "max" else "hold", LABELS[method], label, len(group),
                             fmt(means["slack"]), f"{spread:.3f}", fmt(means["clock"]), fmt(means["data"]),
                             fmt(means["other"])])
    say(table(["Corner", "Check", "Source", "Class", "Endpoints", "Slack", "Std", "Clock part", "Data part",
               "Check and CRPR"], rows))
    say()

    # Path by path, the sign-off's worst paths timed again through the same pins
    classes = {}
    path_rows = []
    net_sets = {"clock": set(), "data": set()}
    wire_errors = {}
    for corner, side in REFERENCES:
        reference = {}
        for rank, row in enumerate(sorted(
                [end for end in ends[("signoff", corner)] if end["side"] == side
                 and end["role"] in (SETUP_ROLES if side == "max" else HOLD_ROLES) and end["data_pins"]],
                key=lambda end: float(end["slack"]))):
            reference[f"{corner}:{side}:{rank}"] = row
        for method in estimates:
            retimed = read_rows(os.path.join(work, f"{method}_{corner}.retimed.tsv"))
            found = 0
            for row in retimed:
                key = row["reference"]
                if key not in reference or not row.get("slack"):
                    continue
                found += 1
                base = reference[key]
                parts = delta_parts(breakdown(row, side), breakdown(base, side), side)
                rank = int(key.split(":")[2])
                start = pin_key(base["startpoint"])
                end_pin = pin_key(base["endpoint"])
                data_nets = {pin_nets.get(pin_key(pin)) for pin in base["data_pins"].split()} - {None}
                clock_nets = {pin_nets.get(pin_key(pin)) for pin in
                              (base["launch_pins"] + " " + base["capture_pins"]).split()} - {None}
                if method == "place":
                    net_sets["data"] |= {net for net in data_nets if rank < 100}
                    net_sets["clock"] |= {net for net in clock_nets if rank < 100}
                labels = ["all"]
                if pin_cells.get(start, "").startswith("RM_IHPSG13"):
                    labels.append("SRAM read")
                if pin_cells.get(end_pin, "").startswith("RM_IHPSG13"):
                    labels.append("SRAM write")
                lengths = [routed_length(wires[net]) for net in data_nets if net in wires]
                if any(wires[net]["across_macro"] == "1" for net in data_nets if net in wires):
                    labels.append("a net with pins across an SRAM")
                if any(wires[net]["over_macro"] == "1" for net in data_nets if net in wires):
                    labels.append("a net routed over an SRAM")
                if lengths and max(lengths) >= LONG_UM:
                    labels.append(f"a net over {LONG_UM:.0f} um")
                if lengths and max(lengths) < LOCAL_UM:
                    labels.append(f"every net under {LOCAL_UM:.0f} um")
                if any(detour.get(net, 1.0) >= DETOUR for net in data_nets):
                    labels.append(f"a net routed {DETOUR:.1f} times its Steiner length")
                for label in labels:
                    for limit in (100, 10 ** 9):
                        if rank < limit:
                            classes.setdefault((corner, side, method, label, limit), []).append(parts)
                if rank < 100:
                    path_rows.append((corner, side, method, rank, base, row, parts))
                    wire_here, _ = arcs(row, pin_nets)
                    wire_base, _ = arcs(base, pin_nets)
                    for (net, delay), (net_base, delay_base) in zip(wire_here, wire_base):
                        if net == net_base:
                            wire_errors.setdefault((corner, side, method), []).append((net, delay - delay_base))
            print(f"compare: {method} {corner} {side}, {found} of {len(retimed)} reference paths found", flush=True)

    say("Path by path, the sign-off's 100 worst paths of each check timed through the same pins (ns)")
    say()
    rows = []
    for corner, side in REFERENCES:
        for method in estimates:
            group = classes.get((corner, side, method, "all", 100), [])
            if not group:
                continue
            row = [corner, "setup" if side == "max" else "hold", LABELS[method], len(group)]
            for part in ("slack", "clock", "data", "other"):
                values = stats([parts[part] for parts in group])
                row.append(f"{values['mean']:+.3f} [{values['min']:+.3f}, {values['max']:+.3f}]")
            rows.append(row)
    say(table(["Corner", "Check", "Source", "Paths", "Slack error mean [min, max]", "Clock part", "Data part",
               "Check and CRPR"], rows))
    say()

    say("Slack error by path class, the 300 worst paths of each check (ns, mean)")
    say()
    rows = []
    labels = ["all", "SRAM read", "SRAM write", "a net with pins across an SRAM", "a net routed over an SRAM",
              f"a net over {LONG_UM:.0f} um",
              f"every net under {LOCAL_UM:.0f} um", f"a net routed {DETOUR:.1f} times its Steiner length"]
    for corner, side in REFERENCES:
        for method in estimates:
            for label in labels:
                group = classes.get((corner, side, method, label, 10 ** 9), [])
                if not group:
                    continue
                means = {part: statistics.fmean(parts[part] for parts in group)
                         for part in ("slack", "clock", "data", "other")}
                rows.append([corner, "setup" if side == "max" else "hold", LABELS[method], label, len(group),
                             fmt(means["slack"]), fmt(means["clock"]), fmt(means["data"]), fmt(means["other"])])
    say(table(["Corner", "Check", "Source", "Class", "Paths", "Slack", "Clock part", "Data part",
               "Check and CRPR"], rows))
    say()

    say("Wire delay error on the data nets of the 100 worst paths (ps, estimate minus sign-off)")
    say()
    rows = []
    for (corner, side, method), errors in sorted(wire_errors.items()):
        for label, keep in (("every net", lambda net: True),
                            (f"under {LOCAL_UM:.0f} um", lambda net: net in wires and routed_length(wires[net]) < LOCAL_UM),
                            (f"over {LONG_UM:.0f} um", lambda net: net in wires and routed_length(wires[net]) >= LONG_UM),
                            ("pins across an SRAM", lambda net: net in wires and wires[net]["across_macro"] == "1"),
                            ("routed over an SRAM", lambda net: net in wires and wires[net]["over_macro"] == "1"),
                            (f"routed {DETOUR:.1f} times its Steiner length", lambda net: detour.get(net, 1.0) >= DETOUR)):
            values = stats([error * 1e3 for net, error in errors if keep(net)])
            if values:
                rows.append([corner, "setup" if side == "max" else "hold", LABELS[method], label, values["n"],
                             f"{values['mean']:+.1f}", f"{values['min']:+.1f}", f"{values['max']:+.1f}"])
    say(table(["Corner", "Check", "Source", "Nets", "Arcs", "Mean", "Min", "Max"], rows))
    say()

    # Net by net on the wires of those paths
    say("Total R and C of the nets on the 100 worst paths, estimate over sign-off at the slow corner (median)")
    say()
    rows = []
    for kind in ("data", "clock"):
        chosen = sorted(net_sets[kind])
        for method in estimates:
            r_ratio = []
            c_ratio = []
            for net in chosen:
                base = spef[("signoff", "slow")].get(net)
                here = spef[(method, "slow")].get(net)
                if base is None or here is None or base[0] <= 0 or base[1] <= 0:
                    continue
                c_ratio.append(here[0] / base[0])
                r_ratio.append(here[1] / base[1])
            r_stats = stats(r_ratio)
            c_stats = stats(c_ratio)
            if r_stats is None:
                continue
            rows.append([kind, LABELS[method], c_stats["n"], f"{c_stats['median']:.3f}",
                         f"{c_stats['min']:.2f} to {c_stats['max']:.2f}", f"{r_stats['median']:.3f}",
                         f"{r_stats['min']:.2f} to {r_stats['max']:.2f}"])
    say(table(["Nets", "Source", "Count", "C ratio", "C range", "R ratio", "R range"], rows))
    say()
    with open(os.path.join(work, "path_nets.tsv"), "w") as handle:
        sources = ["signoff"] + [method for method in estimates if method != "nominal"]
        handle.write("\t".join(["kind", "net", "detour", "across_macro", "over_macro"]
                                + [f"len_{layer}" for layer in ROUTING] + [f"via_{cut}" for cut in CUTS]
                                + [f"{source}_{quantity}" for source in sources for quantity in ("c_ff", "r_ohm")])
                     + "\n")
        for kind in ("data", "clock"):
            for net in sorted(net_sets[kind]):
                row = wires.get(net)
                if row is None:
                    continue
                values = []
                for source in sources:
                    found = spef[(source, "slow")].get(net)
                    values += ["", ""] if found is None else [f"{found[0]:.3f}", f"{found[1]:.1f}"]
                handle.write("\t".join([kind, net, f"{detour.get(net, 0.0):.3f}", row["across_macro"],
                                         row["over_macro"]] + [row[f"len_{layer}"] for layer in ROUTING]
                                        + [row[f"via_{cut}"] for cut in CUTS] + values) + "\n")

    # Layer by layer: sign-off R and C against the routed length on each layer
    say("Effective layer RC of the sign-off extraction, from a least-squares fit over every routed net")
    say()
    fits = {}
    for kind in ("SIGNAL", "CLOCK"):
        chosen = [net for net, row in wires.items() if row["type"] == kind and net in spef[("signoff", "typ")]
                  and sum(float(row[f"len_{layer}"]) for layer in ROUTING) > 0]
        lengths = [[float(wires[net][f"len_{layer}"]) for layer in ROUTING] for net in chosen]
        vias = [[float(wires[net][f"via_{cut}"]) for cut in CUTS] for net in chosen]
        # C on length alone, since the estimators have no capacitance per via or pin, scaled so that the
        # fitted total equals the extracted one; R on length and vias, which it fits to within an ohm
        for corner in ("slow", "typ", "fast"):
            target = [spef[("signoff", corner)][net][0] for net in chosen]
            c_fit, c_residual = fit(lengths, target, list(ROUTING))
            predicted = sum(sum(c_fit[layer] * row[index] for index, layer in enumerate(ROUTING)) for row in lengths)
            scale = sum(target) / predicted
            c_fit = {layer: value * scale for layer, value in c_fit.items()}
            c_fit.update(dict.fromkeys(CUTS, None))
            fits[(kind, corner, "C")] = (c_fit, c_residual, len(chosen))
        matrix = [row_l + row_v for row_l, row_v in zip(lengths, vias)]
        r_fit, r_residual = fit(matrix, [spef[("signoff", "typ")][net][1] for net in chosen], list(ROUTING) + list(CUTS))
        fits[(kind, "typ", "R")] = (r_fit, r_residual, len(chosen))
        total_length = sum(sum(row) for row in lengths)
        total_c = sum(spef[("signoff", "slow")][net][0] for net in chosen)
        total_r = sum(spef[("signoff", "typ")][net][1] for net in chosen)
        place_c = sum(spef[("place", "slow")][net][0] for net in chosen if net in spef[("place", "slow")])
        place_r = sum(spef[("place", "slow")][net][1] for net in chosen if net in spef[("place", "slow")])
        grt = spef.get(("grt", "slow"), {})
        grt_c = sum(grt[net][0] for net in chosen if net in grt)
        grt_r = sum(grt[net][1] for net in chosen if net in grt)
        fits[(kind, "totals")] = {"nets": len(chosen), "length": total_length, "signoff_c": total_c,
                                  "signoff_r": total_r, "place_c": place_c, "place_r": place_r,
                                  "grt_c": grt_c, "grt_r": grt_r, "chosen": chosen,
                                  "vias": {cut: sum(row[index] for row in vias) for index, cut in enumerate(CUTS)}}
    rows = []
    for layer in ROUTING + CUTS:
        signal_r = fits[("SIGNAL", "typ", "R")][0][layer]
        signal_c = fits[("SIGNAL", "slow", "C")][0][layer]
        flow_r, flow_c = flow.get(layer, (None, None))
        unit_r = "ohm" if layer in CUTS else "ohm/um"
        rows.append([layer, unit_r, fmt_plain(flow_r), fmt_plain(signal_r), ratio(flow_r, signal_r),
                     fmt_plain(flow_c), fmt_plain(signal_c, 4), ratio(flow_c, signal_c)])
    say(table(["Layer", "R unit", "Flow R", "Sign-off R", "Flow/sign-off", "Flow C (fF/um)",
               "Sign-off C, slow (fF/um or fF)", "Flow/sign-off"], rows))
    say()
    for kind in ("SIGNAL", "CLOCK"):
        c_fit, c_residual, count = fits[(kind, "slow", "C")]
        r_fit, r_residual, _ = fits[(kind, "typ", "R")]
        say(f"{kind.lower()} nets: {count} nets, fit residual {c_residual:.2f} fF and {r_residual:.1f} ohm (rms)")
        say("  slow C fF/um: " + ", ".join(f"{layer} {fmt_plain(c_fit[layer], 4)}" for layer in ROUTING))
        say("  R ohm/um: " + ", ".join(f"{layer} {fmt_plain(r_fit[layer], 4)}" for layer in ROUTING))
        say("  R ohm per via: " + ", ".join(f"{cut} {fmt_plain(r_fit[cut], 2)}" for cut in CUTS))
    say()

    say("Whole-net totals against the routed length (every net of the kind)")
    say()
    rows = []
    for kind in ("SIGNAL", "CLOCK"):
        totals = fits[(kind, "totals")]
        length = totals["length"]
        rows.append([kind.lower(), totals["nets"], f"{length:.0f}",
                     f"{totals['signoff_c'] / length:.4f}", f"{totals['place_c'] / length:.4f}",
                     f"{totals['grt_c'] / length:.4f}", f"{totals['signoff_r'] / length:.4f}",
                     f"{totals['place_r'] / length:.4f}", f"{totals['grt_r'] / length:.4f}"])
    say(table(["Nets", "Count", "Routed um", "Sign-off C slow / um", "Placement C / um", "Global-route C / um",
               "Sign-off R / um", "Placement R / um", "Global-route R / um"], rows))
    say()

    say("ECO-style timing of the same database (ns)")
    say()
    for log in args.eco_logs:
        with open(log) as handle:
            for line in handle:
                if line.startswith("eco_style:") and "done" not in line:
                    say("  " + line.strip())
    say()

    # Layer by layer at global routing: the router's length against the detailed route's, and the
    # capacitance and resistance that the estimate puts on each layer against the extraction's
    lengths_file = os.path.join(work, "grt_lengths.csv")
    if os.path.exists(lengths_file):
        grt_length = dict.fromkeys(ROUTING, 0.0)
        with open(lengths_file) as handle:
            header = handle.readline().split()
            for line in handle:
                fields = line.split()
                if len(fields) != len(header) or fields[0] != "grt:":
                    continue
                for layer in ROUTING:
                    grt_length[layer] += float(fields[header.index(f"{layer}_wl")])
        say("Global routing against the detailed route, layer by layer, every net (slow corner)")
        say()
        rows = []
        signal_c = fits[("SIGNAL", "slow", "C")][0]
        signal_r = fits[("SIGNAL", "typ", "R")][0]
        lef = {"TopMetal1": (0.021 / 1.64, (5.64e-6 * 1.64 + 2 * 5.08e-5) * 1e3)}
        for layer in ROUTING:
            routed = sum(float(row[f"len_{layer}"]) for row in wires.values())
            flow_r, flow_c = flow.get(layer, lef.get(layer))
            estimate_c = grt_length[layer] * flow_c
            signoff_c = routed * signal_c[layer]
            estimate_r = grt_length[layer] * flow_r
            signoff_r = routed * signal_r[layer]
            rows.append([layer, f"{grt_length[layer]:.0f}", f"{routed:.0f}", ratio(grt_length[layer], routed),
                         f"{estimate_c / 1e3:.1f}", f"{signoff_c / 1e3:.1f}", ratio(estimate_c, signoff_c),
                         f"{estimate_r / 1e3:.0f}", f"{signoff_r / 1e3:.0f}", ratio(estimate_r, signoff_r)])
        total_grt = sum(grt_length.values())
        total_routed = sum(sum(float(row[f"len_{layer}"]) for layer in ROUTING) for row in wires.values())
        rows.append(["all", f"{total_grt:.0f}", f"{total_routed:.0f}", ratio(total_grt, total_routed),
                     "", "", "", "", "", ""])
        say(table(["Layer", "Global route um", "Routed um", "Ratio", "Estimate C pF", "Sign-off C pF", "Ratio",
                   "Estimate R kohm", "Sign-off R kohm", "Ratio"], rows))
        say("TopMetal1 has no set_layer_rc line in setRC.tcl, so the estimate takes it from the LEF.")
        say()

    say("Proposed layer and wire RC (ohm/um or ohm per via; fF/um), sign-off effective values")
    say()
    rows = []
    for layer in ROUTING:
        row = [layer, fmt_plain(fits[("SIGNAL", "typ", "R")][0][layer], 4)]
        row += [fmt_plain(fits[("SIGNAL", corner, "C")][0][layer], 4) for corner in ("slow", "typ", "fast")]
        rows.append(row)
    for cut in CUTS:
        rows.append([cut, fmt_plain(fits[("SIGNAL", "typ", "R")][0][cut], 2), "", "", ""])
    for kind, key in (("SIGNAL", "signal"), ("CLOCK", "clock")):
        totals = fits[(kind, "totals")]
        steiner = totals["place_c"] / flow[key][1]
        corner_c = {}
        for corner in ("slow", "typ", "fast"):
            chosen_c = sum(spef[("signoff", corner)][net][0] for net in totals["chosen"])
            corner_c[corner] = chosen_c / steiner
        rows.append([f"{key} wire, per Steiner um", fmt_plain(totals["signoff_r"] / steiner, 4)]
                    + [fmt_plain(corner_c[corner], 4) for corner in ("slow", "typ", "fast")])
        say(f"{key} nets: Steiner length {steiner:.0f} um from the placement estimate, routed "
            f"{totals['length']:.0f} um ({totals['length'] / steiner:.3f} times)")
    say()
    say(table(["Layer", "R", "C slow", "C typical", "C fast"], rows))
    say()

    with open(os.path.join(work, "correlation.txt"), "w") as handle:
        handle.write("\n".join(out) + "\n")
    write_fits(os.path.join(work, "layer_fits.tsv"), fits)
    print(f"compare: report written to {os.path.join(work, 'correlation.txt')}", flush=True)
    return 0


def fmt_plain(value, digits=3):
    return "n/a" if value is None else f"{value:.{digits}f}"


def ratio(first, second):
    if first is None or second is None or second == 0:
        return "n/a"
    return f"{first / second:.2f}"


def parse_set_rc(path):
    """Per-layer R (ohm/um, or ohm for a via) and C (fF/um) from set_layer_rc lines in kohm and pF."""
    layers = {}
    with open(path) as handle:
        for line in handle:
            wire = re.match(r"\s*set_wire_rc\s+-(signal|clock)(.*)", line)
            if wire:
                resistance = re.search(r"-resistance\s+(\S+)", wire.group(2))
                capacitance = re.search(r"-capacitance\s+(\S+)", wire.group(2))
                layers[wire.group(1)] = (float(resistance.group(1)) * 1e3, float(capacitance.group(1)) * 1e3)
                continue
            match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)(.*)", line)
            if not match:
                continue
            rest = match.group(3)
            resistance = re.search(r"-resistance\s+(\S+)", rest)
            capacitance = re.search(r"-capacitance\s+(\S+)", rest)
            layers[match.group(2)] = (float(resistance.group(1)) * 1e3 if resistance else None,
                                      float(capacitance.group(1)) * 1e3 if capacitance else None)
    return layers


def write_fits(path, fits):
    with open(path, "w") as out:
        out.write("kind\tcorner\tquantity\tterm\tvalue\n")
        for key, value in fits.items():
            if len(key) != 3:
                continue
            kind, corner, quantity = key
            for term, number in value[0].items():
                out.write(f"{kind}\t{corner}\t{quantity}\t{term}\t{'' if number is None else number}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    refs = commands.add_parser("refs", help="write the sign-off's worst paths for the estimates")
    refs.add_argument("--work", required=True)
    refs.add_argument("--top", type=int, default=300)
    report = commands.add_parser("report", help="compare the estimates with the sign-off")
    report.add_argument("--work", required=True)
    report.add_argument("--signoff-spef", required=True, help="the sign-off's parasitics folder")
    report.add_argument("--signoff-timing", required=True, help="the sign-off's timing folder of the mode")
    report.add_argument("--set-rc", required=True, help="the layer RC file the estimates used")
    report.add_argument("--eco-logs", nargs="*", default=[], help="logs of the ECO-style sessions")
    eco_paths = commands.add_parser("eco-paths", help="print the worst sign-off paths for the ECO-style sessions")
    eco_paths.add_argument("--work", required=True)
    args = parser.parse_args()
    if args.command == "refs":
        return command_refs(args)
    if args.command == "eco-paths":
        return command_eco_paths(args)
    return command_report(args)


if __name__ == "__main__":
    sys.exit(main())
