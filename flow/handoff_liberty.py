#!/usr/bin/env python3
"""Liberty view of tsa from the timing model runs of one mode and corner."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

GENERATOR = "flow/handoff_liberty.py"
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling",
               "recovery_rising", "recovery_falling", "removal_rising", "removal_falling"}
TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
EDGE_TYPES = {"rise": "rising_edge", "fall": "falling_edge"}


def fail(message):
    sys.exit(f"handoff_liberty.py: FAIL {message}")


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.items = kind, args, []

    def groups(self, kind):
        return [item for item in self.items if isinstance(item, Group) and item.kind == kind]

    def attribute(self, name):
        for item in self.items:
            if not isinstance(item, Group) and item[0] == name:
                return item[2]
        return None

    @property
    def name(self):
        return self.args.strip().strip('"')


TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not token.isspace() and not token.startswith("/*"):
            yield token


def parse(path):
    """The library group of a Liberty file, as written by write_timing_model."""
    try:
        stream = list(tokens(Path(path).read_text()))
    except OSError:
        fail(f"cannot read {path}")
    at = 0

    def group_body(group):
        nonlocal at
        while at < len(stream) and stream[at] != "}":
            name = stream[at]
            at += 1
            if at < len(stream) and stream[at] == ":":
                at += 1
                value = []
                # write_timing_model leaves the semicolon off the area, so a value ends at a line's
                # next name as well.
                while at < len(stream) and stream[at] not in (";", "}") and not (
                        value and at + 1 < len(stream) and stream[at + 1] in (":", "(")):
                    value.append(stream[at])
                    at += 1
                if at < len(stream) and stream[at] == ";":
                    at += 1
                group.items.append((name, "simple", " ".join(value)))
            elif at < len(stream) and stream[at] == "(":
                depth, start = 1, at + 1
                at += 1
                while depth:
                    if at >= len(stream):
                        fail(f"{path} ends inside {name}")
                    depth += {"(": 1, ")": -1}.get(stream[at], 0)
                    at += 1
                args = " ".join(stream[start:at - 1]).replace(" , ", ", ")
                if at < len(stream) and stream[at] == "{":
                    at += 1
                    child = Group(name, args)
                    group_body(child)
                    if at >= len(stream) or stream[at] != "}":
                        fail(f"{path} leaves {name} open")
                    at += 1
                    group.items.append(child)
                else:
                    if at < len(stream) and stream[at] == ";":
                        at += 1
                    group.items.append((name, "complex", args))
            else:
                fail(f"{path} does not parse at {name!r}")

    root = Group("file", "")
    group_body(root)
    libraries = root.groups("library")
    if len(libraries) != 1 or at != len(stream):
        fail(f"{path} does not hold one library group")
    return libraries[0]


def pins_of(cell):
    """Every pin group of the cell by name, with those inside buses."""
    found = {}
    for pin in cell.groups("pin"):
        found[pin.name] = pin
    for bus in cell.groups("bus"):
        for pin in bus.groups("pin"):
            found[pin.name] = pin
    return found


def scalar(group, kind):
    tables = group.groups(kind)
    if not tables:
        return None
    match = re.fullmatch(r'"([-0-9.eE+]+)"', (tables[0].attribute("values") or "").strip())
    if tables[0].args != "scalar" or match is None:
        fail(f"{kind} of {group.attribute('timing_type')} is not a scalar")
    return float(match.group(1))


def interpolate(axis, values, at):
    """Linear in the axis, and straight on beyond its ends."""
    for number in range(len(axis) - 1):
        if at <= axis[number + 1] or number == len(axis) - 2:
            low, high = axis[number], axis[number + 1]
            return values[number] + (values[number + 1] - values[number]) * (at - low) / (high - low)
    return values[0]


def arc_key(timing):
    return (timing.attribute("related_pin"), timing.attribute("timing_type"), timing.attribute("timing_sense"))


def table(kind, template, index, values):
    group = Group(kind, template)
    for number, axis in enumerate(index, 1):
        group.items.append((f"index_{number}", "complex", '"' + ", ".join(f"{value:g}" for value in axis) + '"'))
    rows = [", ".join(f"{value:.5f}" for value in row) for row in values]
    group.items.append(("values", "complex", ", \\\n".join(f'"{row}"' for row in rows)))
    return group


def write(group, depth=0):
    pad = "  " * depth
    text = f"{pad}{group.kind} ({group.args}) {{\n"
    for item in group.items:
        if isinstance(item, Group):
            text += write(item, depth + 1)
        elif item[1] == "simple":
            text += f"{pad}  {item[0]} : {item[2]};\n"
        else:
            text += f"{pad}  {item[0]} ({item[2]});\n"
    return text + f"{pad}}}\n"


def read_table(path, columns):
    """Rows of a tab-separated file, with the named columns as numbers."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError:
        fail(f"cannot read {path}")
    for row in rows:
        try:
            for column in columns:
                row[column] = float(row[column])
        except (KeyError, TypeError, ValueError):
            fail(f"{path} has a line that does not parse: {row}")
    if not rows:
        fail(f"{path} is empty")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, help="folder of handoff_model.tcl's output")
    parser.add_argument("--out", required=True, help="Liberty file to write")
    args = parser.parse_args()
    runs = Path(args.runs)

    facts = {}
    try:
        for line in (runs / "block.tsv").read_text().splitlines():
            name, *values = line.split("\t")
            facts[name] = values
        width, height = (float(value) for value in facts["die_um"])
        drivers, loads = facts["drivers"], [float(value) for value in facts["loads_pf"]]
        clock_ports, (port_driver,) = facts["clock_ports"], facts["port_driver"]
        data_slews = [float(value) for value in facts["data_slews_ns"]]
    except (OSError, KeyError, ValueError):
        fail(f"{runs / 'block.tsv'} is missing or does not parse")
    if port_driver not in drivers:
        fail(f"the sign-off's driver {port_driver} is no table point")
    clock_runs = [parse(runs / f"clock_{driver}.lib") for driver in drivers]
    reference = clock_runs[drivers.index(port_driver)]
    data_runs = [parse(runs / f"data_{number}.lib") for number in range(len(data_slews))]
    if data_slews != sorted(data_slews):
        fail("the data slews do not rise")

    # Each driver's delay into a port's whole capacitance, and its slew there
    # The view counts from that arrival, so it is taken off every arc of the run, and the slews
    # index the tables.
    arrival, slew = defaultdict(dict), defaultdict(dict)
    for row in read_table(runs / "drivers.tsv", ("delay_ns", "slew_ns")):
        arrival[row["driver"]][(row["port"], row["transition"])] = row["delay_ns"]
        slew[row["driver"]][(row["port"], row["transition"])] = row["slew_ns"]

    def order_of(port, edge):
        """The drivers in order of their slew at the port, one for each distinct slew."""
        if any((port, edge) not in arrival[driver] for driver in drivers):
            fail(f"drivers.tsv lacks the {edge} transition at {port} for some drivers")
        order = []
        for number in sorted(range(len(drivers)), key=lambda number: slew[drivers[number]][(port, edge)]):
            if not order or slew[drivers[number]][(port, edge)] - slew[drivers[order[-1]]][(port, edge)] > 1e-4:
                order.append(number)
        return order

    def index(port, edge):
        return [slew[drivers[number]][(port, edge)] for number in order_of(port, edge)]

    def offset(port, edge):
        return [arrival[drivers[number]][(port, edge)] for number in order_of(port, edge)]

    def pick(values, port, edge):
        return [values[number] for number in order_of(port, edge)]

    outputs = defaultdict(dict)
    for row in read_table(runs / "outputs.tsv", ("load", "arrival_ns", "slew_ns")):
        key = (row["port"], row["clock"], row["edge"], row["transition"])
        outputs[key][(row["driver"], row["load"])] = (row["arrival_ns"], row["slew_ns"])
    for key, points in outputs.items():
        if len(points) != len(drivers) * len(loads):
            fail(f"{key[0]} has {len(points)} of the {len(drivers) * len(loads)} points in outputs.tsv")

    library = reference
    cells = library.groups("cell")
    if len(cells) != 1:
        fail("the model has no single cell")
    cell = cells[0]
    clock_pins = [pins_of(run.groups("cell")[0]) for run in clock_runs]
    data_pins = [pins_of(run.groups("cell")[0]) for run in data_runs]
    if any(set(pins) != set(clock_pins[0]) for pins in clock_pins + data_pins):
        fail("the runs with different drivers have different pins")

    # Templates for the tables, each of which gives its own clock slews
    check_template, tree_template, delay_template = "tsa_clock_slew", "tsa_clock_tree", "tsa_clock_slew_load"
    templates = []
    for name, variables in ((check_template, ["related_pin_transition", "constrained_pin_transition"]),
                            (tree_template, ["input_net_transition"]),
                            (delay_template, ["input_net_transition", "total_output_net_capacitance"])):
        template = Group("lu_table_template", name)
        for number, variable in enumerate(variables, 1):
            template.items.append((f"variable_{number}", "simple", variable))
        templates.append(template)
    library.items = [item for item in library.items
                     if not (isinstance(item, Group) and item.kind == "lu_table_template")]
    first_type = next(number for number, item in enumerate(library.items)
                      if isinstance(item, Group) and item.kind in ("type", "cell"))
    library.items[first_type:first_type] = templates
    library.items = [(item[0], item[1], f'"Generated by {GENERATOR}"')
                     if not isinstance(item, Group) and item[0] == "comment" else item for item in library.items]

    # Give the block its outline as area
    cell.items = [("area", "simple", f"{width * height:.3f}") if not isinstance(item, Group) and item[0] == "area"
                  else item for item in cell.items]

    counts = defaultdict(int)
    seen_outputs = set()
    data_pins_slews = set()
    for name, pin in pins_of(cell).items():
        direction = pin.attribute("direction")
        keys = [arc_key(timing) for timing in pin.groups("timing")]
        if len(set(keys)) != len(keys):
            fail(f"{name} has two arcs of one kind")
        others = [{arc_key(timing): timing for timing in pins[name].groups("timing")} for pins in clock_pins]
        data_others = [{arc_key(timing): timing for timing in pins[name].groups("timing")} for pins in data_pins]
        if any(set(other) != set(keys) for other in others + data_others):
            fail(f"{name} has different arcs with different drivers")
        kept = [item for item in pin.items if not (isinstance(item, Group) and item.kind == "timing")]
        new = []
        for key in keys:
            related, kind, sense = key
            timing = Group("timing", "")
            for attribute, value in (("related_pin", related), ("timing_sense", sense), ("timing_type", kind)):
                if value is not None:
                    timing.items.append((attribute, "simple", value))
            if kind in CHECK_TYPES:
                # The runs counted both drivers into each margin. A setup or recovery margin grows by
                # the clock's and shrinks by the data's, and a hold or removal margin the other way.
                port, edge = related.strip('"'), "rise" if kind.endswith("rising") else "fall"
                sign = 1 if kind.startswith(("setup", "recovery")) else -1
                for constraint in ("rise_constraint", "fall_constraint"):
                    transition = constraint.split("_")[0]
                    by_clock = [scalar(other[key], constraint) for other in others]
                    by_slew = [scalar(other[key], constraint) for other in data_others]
                    if any(value is None for value in by_clock + by_slew) != all(value is None for value in by_clock + by_slew):
                        fail(f"{name} {kind} has {constraint} in some runs only")
                    if by_clock[0] is None:
                        continue
                    # The ideal edges give the change with the data slew, from the sign-off's driver on.
                    if (name, transition) not in arrival[port_driver]:
                        fail(f"no {port_driver} delay was measured at {name}")
                    data_shift = arrival[port_driver][(name, transition)]
                    anchor = interpolate(data_slews, by_slew, slew[port_driver][(name, transition)])
                    values = [[clock_value + sign * (clock_shift - data_shift) + slew_value - anchor
                               for slew_value in by_slew]
                              for clock_value, clock_shift in zip(pick(by_clock, port, edge), offset(port, edge))]
                    axes = [index(port, edge), data_slews]
                    timing.items.append(table(constraint, check_template, axes, values))
                    data_pins_slews.add(name)
                counts["setup and hold"] += 1
            elif kind in TREE_TYPES:
                for delay in ("cell_rise", "cell_fall"):
                    values = [scalar(other[key], delay) for other in others]
                    if values[0] is not None:
                        inverted = sense == "negative_unate"
                        edge = "rise" if (delay == "cell_rise") != inverted else "fall"
                        values = [value - shift for value, shift in zip(pick(values, name, edge), offset(name, edge))]
                        timing.items.append(table(delay, tree_template, [index(name, edge)], [values]))
                counts["clock tree"] += 1
            elif kind in EDGE_TYPES.values():
                port, edge = related.strip('"'), "rise" if kind == "rising_edge" else "fall"
                for transition in ("rise", "fall"):
                    measured = outputs.get((name, port, edge, transition))
                    if measured is None:
                        fail(f"no clock to output measured for {name} from {port} {edge}")
                    seen_outputs.add((name, port, edge, transition))
                    used = pick(drivers, port, edge)
                    delays = [[measured[(driver, load)][0] - shift for load in loads]
                              for driver, shift in zip(used, offset(port, edge))]
                    ramps = [[measured[(driver, load)][1] for load in loads] for driver in used]
                    axes = [index(port, edge), loads]
                    timing.items.append(table(f"cell_{transition}", delay_template, axes, delays))
                    timing.items.append(table(f"{transition}_transition", delay_template, axes, ramps))
                counts["clock to output"] += 1
            else:
                fail(f"{name} has a {kind} arc, which the view does not carry")
            new.append(timing)
        if direction == "output":
            # The measured tables hold the wire inside the block, so the pin adds no load of its own.
            kept = [item for item in kept if isinstance(item, Group) or item[0] != "capacitance"]
            kept.append(("max_capacitance", "simple", f"{max(loads):g}"))
        elif any(kind in TREE_TYPES for _, kind, _ in keys):
            # Beyond the slowest edge of the tables the view extrapolates, so the chip's timer
            # flags a slower one.
            kept.append(("max_transition", "simple", f"{max(index(name, 'rise') + index(name, 'fall')):.3f}"))
        elif name in data_pins_slews:
            kept.append(("max_transition", "simple", f"{max(data_slews):g}"))
        pin.items = kept + new
    missing = set(outputs) - seen_outputs
    if missing:
        fail(f"clock to output was measured for arcs that the model lacks: {sorted(missing)[:3]}")

    header = f"/* Generated by {GENERATOR} from write_timing_model and the routed database; do not edit */\n"
    Path(args.out).write_text(header + write(library))
    print(f"handoff_liberty.py: wrote {args.out} with " +
          ", ".join(f"{count} {kind} arcs" for kind, count in counts.items()), flush=True)


if __name__ == "__main__":
    main()
