#!/usr/bin/env python3

import argparse
import csv
import json
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_compare  # noqa: E402


def fail(message):
    print(f"HANDOFF FIGURES FAIL: {message}")
    sys.exit(1)


# The Liberty reader reports its own faults through this module.
liberty_compare.fail = fail

# Port groups in the order of the tables, matched by name prefix after the
# clocks and resets, since both AXI4-Lite ones begin with s_axi_.
CLOCK_GROUP = "clocks"
RESET_GROUP = "resets"
PREFIX_GROUPS = [("hit_", "hit_"), ("subj_", "subj_"), ("hsp_", "hsp_"), ("s_axi_", "s_axi_"), ("scan_", "scan_")]


def group_of(port, clocks, resets):
    if port in clocks:
        return CLOCK_GROUP
    if port in resets:
        return RESET_GROUP
    for name, prefix in PREFIX_GROUPS:
        if port.startswith(prefix):
            return name
    fail(f"port {port} belongs to no port group")


def corner_label(corner):
    return next((part for part in corner.split("_") if part in ("ss", "tt", "ff")), corner)


def fixed(value, places=3):
    return f"{value:.{places}f}"


def span(values, places=3):
    low, high = min(values), max(values)
    if fixed(low, places) == fixed(high, places):
        return fixed(low, places)
    return f"{fixed(low, places)} to {fixed(high, places)}"


def print_table(title, header, rows, widths=None):
    # One list-table as doc/integration.rst carries it
    print(f".. {title}\n")
    widths = widths or [max(8, 100 // len(header))] * len(header)
    print(f".. list-table::\n   :header-rows: 1\n   :widths: {' '.join(str(width) for width in widths)}\n")
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LIBERTY MODELS
def load_models(views, top, corners):
    models = {}
    for mode in ("func", "shift"):
        for corner in corners:
            name = f"{top}_{corner}.lib" if mode == "func" else f"{top}_shift_{corner}.lib"
            path = os.path.join(views, name)
            if not os.path.isfile(path):
                fail(f"no {mode}-mode Liberty at {corner}: {path} is missing")
            models[(mode, corner)] = liberty_compare.Model(path)
    return models


def timing_arcs(pin):
    return [group for group in pin.children if group.kind == "timing"]


def port_timing(models, mode, corners, clocks, resets, untimed):
    # Per group and check, the range over the group's pins, at zero slew
    # and the first load point, as make liberty_compare reads the models.
    figures = {}
    lacking = set()
    for corner in corners:
        model = models[(mode, corner)]
        for port, pin in model.pins.items():
            group = group_of(port, clocks, resets)
            if group in (CLOCK_GROUP, RESET_GROUP):
                continue
            arcs = timing_arcs(pin)
            if not arcs:
                lacking.add(port)
                continue
            related = sorted({arc.get("related_pin") for arc in arcs})
            for clock in related:
                if pin.get("direction") == "input":
                    checks = [("setup", model.check(port, clock, "setup")), ("hold", model.check(port, clock, "hold"))]
                else:
                    checks = [("clock-to-output max", model.clock_to_output(port, clock, "max")),
                              ("clock-to-output min", model.clock_to_output(port, clock, "min"))]
                for check, value in checks:
                    figures.setdefault((group, clock, check), {}).setdefault(corner, []).append(value)
    unexpected = sorted(lacking - set(untimed))
    if unexpected:
        fail(f"{mode} models give no arc to {len(unexpected)} port(s) not listed as untimed, such as {unexpected[0]}")
    timed = sorted(set(untimed) - lacking)
    if timed:
        fail(f"{mode} models give arcs to {timed[0]}, which is listed as untimed")
    order = [name for name, _ in PREFIX_GROUPS]
    check_order = ["setup", "hold", "clock-to-output max", "clock-to-output min"]
    rows = []
    for (group, clock, check) in sorted(figures, key=lambda key: (order.index(key[0]), key[1], check_order.index(key[2]))):
        by_corner = figures[(group, clock, check)]
        missing = [corner for corner in corners if corner not in by_corner]
        if missing:
            fail(f"{mode} model at {missing[0]} has no {check} of {group} against {clock}")
        counts = {len(values) for values in by_corner.values()}
        if len(counts) != 1:
            fail(f"{mode} models give {check} of {group} against {clock} on different numbers of pins by corner")
        rows.append([f"``{group}``", f"``{clock}``", check, str(counts.pop())]
                    + [span(by_corner[corner]) for corner in corners])
    return rows, sorted(lacking)


def input_capacitance(model, clocks, resets):
    by_group = {}
    for port, pin in model.pins.items():
        if pin.get("direction") != "input":
            continue
        value = pin.get("capacitance")
        if value is None:
            fail(f"{model.path}: input {port} has no capacitance")
        by_group.setdefault(group_of(port, clocks, resets), []).append(float(value) * 1000.0)
    return by_group


def input_capacitance_by_port(model):
    loads = {}
    for port, pin in model.pins.items():
        if pin.get("direction") != "input":
            continue
        if pin.get("capacitance") is None:
            fail(f"{model.path}: input {port} has no capacitance")
        loads[port] = float(pin.get("capacitance")) * 1000.0
    return loads


def load_range(model, load):
    # Output load axis of the late arcs, and what the load of the SDC adds
    # to the clock-to-output time over the first point of the axis
    first, last, added = [], [], []
    slews = []
    above = set()
    for port, pin in model.pins.items():
        if pin.get("direction") != "output":
            continue
        for arc in timing_arcs(pin):
            if arc.get("timing_type") != "rising_edge" or "sdf_cond" in arc.attributes:
                continue
            delays_first, delays_load = [], []
            for table in arc.children:
                if table.kind not in ("cell_rise", "cell_fall"):
                    continue
                template = model.templates.get(table.name())
                if template is None:
                    fail(f"{model.path}: no template {table.name()}")
                axes = {}
                for number in (1, 2):
                    variable = template.get(f"variable_{number}")
                    index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
                    if variable and index:
                        axes[variable] = liberty_compare.numbers(index)
                if "total_output_net_capacitance" not in axes or "input_net_transition" not in axes:
                    fail(f"{model.path}: {port} delay table lacks a load or slew axis")
                loads = axes["total_output_net_capacitance"]
                slews.append(axes["input_net_transition"][-1])
                first.append(loads[0])
                last.append(loads[-1])
                delays_first.append(model.evaluate(table, {"input_net_transition": 0.0, "total_output_net_capacitance": loads[0]}))
                # A port whose own net exceeds the SDC load has no figure at that load.
                if load < loads[0]:
                    above.add(port)
                    continue
                delays_load.append(model.evaluate(table, {"input_net_transition": 0.0, "total_output_net_capacitance": load}))
            if delays_load:
                added.append(max(delays_load) - max(delays_first))
    if not first:
        fail(f"{model.path} has no late clock-to-output arc")
    return first, last, added, slews, sorted(above)


# COMPARISON WITH THE BLOCK
def read_compare(path):
    rows = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            needed = {"corner", "port", "clock", "check", "model", "signoff", "difference", "derated", "bare", "residual",
                      "other_end"}
            if not reader.fieldnames or not needed <= set(reader.fieldnames):
                fail(f"{path} lacks column(s) {', '.join(sorted(needed - set(reader.fieldnames or [])))}")
            for number, row in enumerate(reader, start=2):
                try:
                    for key in ("model", "signoff", "difference", "derated", "bare", "residual"):
                        row[key] = float(row[key])
                except (TypeError, ValueError):
                    fail(f"{path}:{number}: unparsed line")
                rows[(row["corner"], row["port"], row["clock"], row["check"])] = row
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows:
        fail(f"{path} holds no figures")
    return rows


def compare_rows(compare, corners, ports, path):
    table = []
    for port in ports:
        checks = [(clock, check) for (corner, name, clock, check) in compare if corner == corners[0] and name == port]
        if not checks:
            fail(f"{path} has no figures for {port} at {corners[0]}")
        clocks = {clock for clock, _ in checks}
        for clock, check in checks:
            cells = []
            for corner in corners:
                row = compare.get((corner, port, clock, check))
                if row is None:
                    fail(f"{path} has no {check} of {port} against {clock} at {corner}")
                cells += [fixed(row[key]) for key in ("model", "signoff", "difference")]
            shown = f"{check} ({clock})" if len(clocks) > 1 else check
            table.append([f"``{port}``", shown] + cells)
    return table


# The endpoint is given as the register's RTL name and its pin, without
# the cell suffix that synthesis adds to the instance name.
ENDPOINT = re.compile(r"^(.+?)(\$_\w+_)?/(\w+)$")


def reset_end_rows(compare, modes, resets, path):
    rows = []
    for mode in modes:
        for port in resets:
            clocks = sorted({clock for (corner, name, clock, check) in compare if corner == modes[mode][0] and name == port})
            if not clocks:
                fail(f"{path} has no figures for {port} at {modes[mode][0]}")
            for clock in clocks:
                cells = []
                for corner in modes[mode]:
                    row = compare.get((corner, port, clock, "setup"))
                    if row is None:
                        fail(f"{path} has no setup of {port} against {clock} at {corner}")
                    match = ENDPOINT.match(row["other_end"] or "")
                    if not match:
                        fail(f"{path} gives no endpoint for the setup of {port} against {clock} at {corner}")
                    cells.append(f"``{match.group(1)}`` ({match.group(3)})")
                rows.append([mode, f"``{port}``", f"``{clock}``"] + cells)
    return rows


def unread_rows(models, corners, unread):
    loads = {corner: input_capacitance_by_port(models[("func", corner)]) for corner in corners}
    rows = []
    for port in unread:
        cells = []
        for corner in corners:
            if port not in loads[corner]:
                fail(f"func model at {corner} has no input {port}, which is listed as unread")
            cells.append(fixed(loads[corner][port], 1))
        rows.append([f"``{port}``"] + cells)
    cells, names = [], []
    for corner in corners:
        others = [(value, port) for port, value in loads[corner].items() if port not in unread]
        if not others:
            fail(f"func model at {corner} has no input besides the unread ones")
        value, port = min(others)
        cells.append(fixed(value, 1))
        names.append(port)
    rows.append(["least of the other inputs"] + cells)
    return rows, names


def compare_header(corners):
    return ["Port", "Check"] + [f"{corner_label(corner)} {column}" for corner in corners
                                for column in ("model", "block", "diff.")]


# REPORT AND CLOCK FIGURES
def report_figure(report, key, path):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {key}")
    return float(value)


def report_items(report, check, path):
    section = report.get("checks", {}).get(check)
    if not section or "items" not in section:
        fail(f"{path} has no {check} section")
    return section["items"]


PORT_SKEW = re.compile(r"^([0-9.]+) ns \(at most ([0-9.]+)\), (\S+) at ([0-9.]+), mean ([0-9.]+); "
                       r"(\d+) of (\d+) port registers over$")
IR_DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) ")


def read_clock_figures(path):
    figures = {}
    for number, line in enumerate(read_lines(path), start=1):
        fields = line.split()
        if len(fields) != 2:
            fail(f"{path}:{number}: unparsed line")
        figures[fields[0]] = fields[1]
    return figures


# SDC BUDGETS
SDC_DELAY = re.compile(r"^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) "
                       r".*\[get_ports \{(\S+)\}\]$")
SDC_MAX_DELAY = re.compile(r"^set_max_delay .*?([0-9.]+)$")
SDC_LOAD = re.compile(r"^set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]$")


def read_sdc(path):
    # Continued lines are joined before matching.
    text = "\n".join(read_lines(path)).replace("\\\n", " ")
    delays, max_delays, loads = {}, [], {}
    for line in text.splitlines():
        line = " ".join(line.split())
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = SDC_DELAY.match(line)
            if not match:
                fail(f"{path}: unparsed line: {line[:80]}")
            direction, value, clock, side, port = match.groups()
            delays.setdefault(port, {})[(direction, side)] = (clock, float(value))
        elif line.startswith("set_max_delay"):
            match = SDC_MAX_DELAY.match(line)
            if not match:
                fail(f"{path}: unparsed line: {line[:80]}")
            ports = re.findall(r"get_ports \{(\S+)\}", line)
            max_delays.append((ports, float(match.group(1))))
        elif line.startswith("set_load"):
            match = SDC_LOAD.match(line)
            if not match:
                fail(f"{path}: unparsed line: {line[:80]}")
            loads[match.group(2)] = float(match.group(1))
    if not delays:
        fail(f"{path} sets no port delays")
    return delays, max_delays, loads


def budget_rows(delays, clocks, resets, path):
    groups = {}
    for port, sides in delays.items():
        group = group_of(port, clocks, resets)
        direction = "input" if ("input", "max") in sides or ("input", "min") in sides else "output"
        for side in ("min", "max"):
            if (direction, side) not in sides:
                fail(f"{path} has no {side} {direction} delay on {port}")
        clock = {sides[(direction, side)][0] for side in ("min", "max")}
        if len(clock) != 1:
            fail(f"{path} times {port} against more than one clock")
        key = (group, direction, clock.pop())
        values = (sides[(direction, "min")][1], sides[(direction, "max")][1])
        groups.setdefault(key, {}).setdefault(values, []).append(port)
    order = [name for name, _ in PREFIX_GROUPS]
    rows = []
    for key in sorted(groups, key=lambda key: (order.index(key[0]), key[1], key[2])):
        group, direction, clock = key
        for (low, high), ports in sorted(groups[key].items()):
            rows.append([f"``{group}``", direction, f"``{clock}``", str(len(ports)), fixed(low, 1), fixed(high, 1)])
    return rows


# SCAN CHAINS
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((\s*\..*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


def scan_chains(path, chain_count):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    loads = {}
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(CONNECTION.findall(body))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    if not cells:
        fail(f"{path} holds no instances")

    def is_buffer(pins):
        return set(pins) in ({"A", "X"}, {"A", "Y"})

    def next_elements(net):
        # Follow buffers and inverters to scan inputs, lockup latches and
        # scan outputs.
        found, seen, pending = set(), set(), [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                found.add(("port", current))
            for name, pin in loads.get(current, []):
                cell, pins = cells[name]
                if pin == "SCD":
                    found.add(("flop", name))
                elif pin == "D" and "lockup" in name:
                    found.add(("lockup", name))
                elif pin == "A" and is_buffer(pins):
                    pending.append(pins.get("X", pins.get("Y")))
        return found

    lengths, lockups = [], []
    for chain in range(chain_count):
        element = ("port", f"scan_in[{chain}]")
        net = f"scan_in[{chain}]"
        count = 0
        while True:
            found = next_elements(net)
            if len(found) != 1:
                fail(f"{path}: chain {chain} after {element[1]} reaches {len(found)} scan elements, expected one")
            element = found.pop()
            if element[0] == "port":
                if element[1] != f"scan_out[{chain}]":
                    fail(f"{path}: chain {chain} ends at {element[1]}")
                break
            if element[0] == "lockup":
                lockups.append((chain, element[1].lstrip("\\")))
            else:
                count += 1
            pins = cells[element[1]][1]
            outputs = [pins[pin] for pin in ("Q", "Q_N") if pin in pins]
            if not outputs:
                fail(f"{path}: {element[1]} has no Q output")
            net = outputs[0]
            if count > len(cells):
                fail(f"{path}: chain {chain} loops")
        lengths.append(count)
    flops = sum(1 for cell, pins in cells.values() if "SCD" in pins)
    return lengths, lockups, flops


# ABSTRACT
def supply_ports(path):
    ports = {}
    net, layer = None, None
    for number, line in enumerate(read_lines(path), start=1):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "PIN":
            net = fields[1]
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == net:
            net = None
        elif net and fields[0] == "USE" and fields[1] in ("POWER", "GROUND"):
            ports[net] = []
        elif net in ports and fields[0] == "LAYER":
            layer = fields[1]
        elif net in ports and fields[0] == "RECT":
            try:
                ports[net].append((layer, *[float(value) for value in fields[1:5]]))
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
    if not ports:
        fail(f"{path} has no supply pins")
    return ports


def strap_rows(ports, path):
    rows = []
    for net, shapes in sorted(ports.items(), reverse=True):
        layers = {shape[0] for shape in shapes}
        if not shapes or layers != {"met5"}:
            fail(f"{path}: {net} ports lie on {', '.join(sorted(layers)) or 'no layer'}, expected met5 only")
        lefts = sorted({shape[1] for shape in shapes})
        if len(lefts) != 2:
            fail(f"{path}: {net} ports are not at exactly two edges")
        by_edge = [sorted(shape[2] for shape in shapes if shape[1] == left) for left in lefts]
        if by_edge[0] != by_edge[1]:
            fail(f"{path}: {net} ports at the two edges differ")
        bottoms = by_edge[0]
        pitches = {round(upper - lower, 3) for lower, upper in zip(bottoms, bottoms[1:])}
        if len(pitches) != 1:
            fail(f"{path}: {net} straps are not evenly spaced")
        sizes = {(round(shape[3] - shape[1], 3), round(shape[4] - shape[2], 3)) for shape in shapes}
        if len(sizes) != 1:
            fail(f"{path}: {net} ports differ in size")
        width, height = sizes.pop()
        edges = " and ".join(f"x {left:g} to {left + width:g}" for left in lefts)
        pitch = pitches.pop()
        rows.append([f"``{net}``", str(len(bottoms)), f"{width:g} x {height:g} um, at {edges}",
                     f"y {bottoms[0]:g} + k x {pitch:g} um, k = 0 to {len(bottoms) - 1} (up to y {bottoms[-1]:g})"])
    return rows


# MAIN
def main():
    parser = argparse.ArgumentParser(description=(
        "Print the figure tables of the integration notes from one run's views, "
        "its sign-off report and its routed clock reports."))
    parser.add_argument("--views", required=True, help="folder written by make views, with compare/")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run of the same layout")
    parser.add_argument("--clock-figures", nargs=2, action="append", required=True, metavar=("CORNER", "FIGURES"),
                        help="routed clock report figures of one corner")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"))
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--resets", nargs="+", required=True)
    parser.add_argument("--untimed", nargs="*", default=[], help="inputs that no model arc may reach")
    parser.add_argument("--unread", nargs="+", required=True, help="inputs that the logic never reads")
    parser.add_argument("--compare-ports", nargs="+", required=True)
    parser.add_argument("--compare-shift-ports", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    args = parser.parse_args()
    corners = args.corners
    slow, fast = corners[0], corners[2]
    clocks, resets = args.clocks, args.resets

    # Inputs
    models = load_models(args.views, args.top, corners)
    compare_path = os.path.join(args.views, "compare", "compare.tsv")
    compare = read_compare(compare_path)
    func_sdc = read_sdc(os.path.join(args.views, f"{args.top}_func.sdc"))
    shift_sdc = read_sdc(os.path.join(args.views, f"{args.top}_shift.sdc"))
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except OSError as error:
        fail(f"cannot read {args.report}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{args.report}: unparsed at line {error.lineno}")
    clock_figures = {corner: read_clock_figures(path) for corner, path in args.clock_figures}
    for corner in (slow, fast):
        if corner not in clock_figures:
            fail(f"no clock report figures given for {corner}")

    # Pins and input capacitance
    by_group = input_capacitance(models[("func", slow)], clocks, resets)
    order = [name for name, _ in PREFIX_GROUPS] + [RESET_GROUP, CLOCK_GROUP]
    rows = []
    for group in order:
        if group not in by_group:
            fail(f"{models[('func', slow)].path} has no inputs of group {group}")
        values = sorted(by_group[group])
        ninety = values[max(0, int(round(0.9 * len(values))) - 1)]
        rows.append([f"``{group}``", str(len(values)), fixed(values[0], 1), fixed(statistics.median(values), 1),
                     fixed(ninety, 1), fixed(values[-1], 1)])
    every = sorted(value for group in by_group if group != CLOCK_GROUP for value in by_group[group])
    rows.append(["every input but clocks", str(len(every)), fixed(every[0], 1), fixed(statistics.median(every), 1),
                 fixed(every[max(0, int(round(0.9 * len(every))) - 1)], 1), fixed(every[-1], 1)])
    print_table(f"input capacitance, func model at {slow} (fF)",
                ["Inputs", "Pins", "Min", "Median", "90%", "Max"], rows, [30, 10, 15, 15, 15, 15])

    rows, names = unread_rows(models, corners, args.unread)
    print_table("unread inputs, func models (fF)", ["Input"] + [corner_label(corner) for corner in corners],
                rows, [40, 20, 20, 20])
    print(f".. least of the other inputs: {', '.join(f'{name} at {corner_label(corner)}' for name, corner in zip(names, corners))}\n")

    rows = []
    for clock in clocks:
        cells = []
        for corner in corners:
            pin = models[("func", corner)].pins.get(clock)
            if pin is None or pin.get("capacitance") is None:
                fail(f"func model at {corner} has no capacitance on {clock}")
            cells.append(fixed(float(pin.get("capacitance")) * 1000.0, 1))
        rows.append([f"``{clock}``"] + cells)
    print_table("clock pin load, func models (fF)", ["Clock pin"] + [corner_label(corner) for corner in corners],
                rows, [40, 20, 20, 20])

    # Port budgets of the SDCs
    for mode, (delays, max_delays, _) in (("func", func_sdc), ("shift", shift_sdc)):
        print_table(f"port budgets of the {mode} SDC (ns)",
                    ["Ports", "Direction", "Clock", "Pins", "Min (hold)", "Max (setup)"],
                    budget_rows(delays, clocks, resets, mode), [16, 14, 18, 12, 20, 20])
        bounded = [(ports, value) for ports, value in max_delays if set(ports) == set(resets)]
        if len(bounded) != 1:
            fail(f"the {mode} SDC has no single maximum delay on {' and '.join(resets)}")
        print(f".. {mode} SDC: {' and '.join(resets)} bounded at {fixed(bounded[0][1], 1)} ns\n")

    # Port timing by group
    for mode in ("func", "shift"):
        rows, lacking = port_timing(models, mode, corners, clocks, resets, args.untimed)
        print_table(f"port timing by group, {mode} models, min to max over the pins (ns)",
                    ["Ports", "Clock", "Check", "Pins"] + [corner_label(corner) for corner in corners],
                    rows, [12, 14, 22, 8, 15, 15, 14])
        print(f".. {mode} models: no arcs on {', '.join(lacking) if lacking else 'no port'}\n")

    # Model against block
    print_table("model against block, func (ns)", compare_header(corners),
                compare_rows(compare, corners, args.compare_ports, compare_path), [16, 8] + [8] * 9)
    print_table("model against block, shift (ns)", compare_header([f"shift_{slow}", f"shift_{fast}"]),
                compare_rows(compare, [f"shift_{slow}", f"shift_{fast}"], args.compare_shift_ports, compare_path),
                [16, 8] + [8] * 6)
    for mode, names in (("func", corners), ("shift", [f"shift_{corner}" for corner in corners])):
        print_table(f"reset arcs, {mode}, model against block (ns)", compare_header(names),
                    compare_rows(compare, names, resets, compare_path), [16, 8] + [8] * 9)

    print_table("reset endpoints, worst setup path of the block", ["Mode", "Port", "Clock"]
                + [corner_label(corner) for corner in corners],
                reset_end_rows(compare, {"func": corners, "shift": [f"shift_{corner}" for corner in corners]},
                               resets, compare_path), [8, 16, 14, 20, 20, 20])

    # Agreement of model and block
    rows = []
    data = [row for row in compare.values() if row["port"] not in resets]
    reset_rows = [row for row in compare.values() if row["port"] in resets]
    for label, selected in (("data and scan ports, both modes", data), ("resets, both modes", reset_rows)):
        if not selected:
            fail(f"{compare_path} has no figures of {label}")
        within = sum(1 for row in selected if abs(row["residual"]) <= 0.003)
        worst = max(selected, key=lambda row: abs(row["residual"]))
        rows.append([label, str(len(selected)), str(within), fixed(worst["residual"] * 1000.0, 1),
                     f"{worst['corner']} {worst['port']} {worst['check']}"])
    print_table("model against block with uncertainty and OCV taken out, residual (ps)",
                ["Figures", "Count", "Within 3 ps", "Worst (ps)", "Worst at"], rows, [30, 10, 14, 14, 32])

    rows = []
    for corner in corners:
        ocv = [row["derated"] - row["bare"] for row in data if row["corner"] == corner and row["check"] in ("max", "min")]
        if not ocv:
            fail(f"{compare_path} has no clock-to-output figures at {corner}")
        above = [row["residual"] * 1000.0 for row in data
                 if row["corner"] in (corner, f"shift_{corner}") and row["check"] == "max" and row["residual"] > 0.003]
        shift_gap = []
        for (name, port, clock, check), row in compare.items():
            if name == corner and (f"shift_{corner}", port, clock, check) in compare and port not in resets:
                shift_gap.append(abs(compare[(f"shift_{corner}", port, clock, check)]["model"] - row["model"]) * 1000.0)
        if not shift_gap:
            fail(f"{compare_path} has no port at both {corner} and shift_{corner}")
        rows.append([corner_label(corner), span([abs(value) for value in ocv]),
                     f"{len(above)}, {span(above, 1)}" if above else "0", fixed(max(shift_gap), 2)])
    print_table("clock-to-output OCV share, model above block, shift against func",
                ["Corner", "5% OCV on clock-to-output (ns)", "Late clock-to-output over 3 ps above the block (count, ps)",
                 "Shift model against func (ps)"], rows, [10, 30, 35, 25])

    # Output loads
    loads = set(func_sdc[2].values())
    if len(loads) != 1:
        fail(f"the func SDC sets {len(loads)} different port loads, expected one")
    load = loads.pop()
    rows = []
    crowded = []
    for corner in corners:
        first, last, added, slews, above = load_range(models[("func", corner)], load)
        crowded = above if corner == slow else crowded
        rows.append([corner_label(corner), f"0 to {max(slews):.2f}", f"{min(first) * 1000:.1f} to {max(first) * 1000:.1f}",
                     fixed(max(last), 3), span(added, 3) if added else "none", str(len(above))])
    print_table(f"output characterisation of the func models, clock-to-output added at {load * 1000:g} fF",
                ["Corner", "Slew (ns)", "First load (fF)", "Last load (pF)", "Added (ns)", "Own net above the load"],
                rows, [10, 16, 20, 16, 20, 18])
    print(f".. outputs whose own net exceeds {load * 1000:g} fF at {slow}: {', '.join(crowded) if crowded else 'none'}\n")

    # Clock insertion for the chip's budget
    rows = []
    for clock in clocks:
        for corner in (slow, fast):
            figures = clock_figures[corner]
            for key in ("min", "mean", "max"):
                if f"{clock}_insertion_{key}_ns" not in figures:
                    fail(f"clock report figures at {corner} have no {clock}_insertion_{key}_ns")
            try:
                low, mean, high = (float(figures[f"{clock}_insertion_{key}_ns"]) for key in ("min", "mean", "max"))
            except ValueError:
                fail(f"clock report figures at {corner}: {clock} insertion is not a number")
            tree = models[("func", corner)].clock_tree(clock)
            if set(tree) != {"min", "max"}:
                fail(f"func model at {corner} has no min and max clock tree path on {clock}")
            arrival = report_figure(report, f"clock_arrival_{clock}_func_{corner}_ns", args.report)
            rows.append([f"``{clock}``", corner_label(corner), f"{low:.2f} to {high:.2f}, {mean:.2f}",
                         f"{tree['min']:.2f} to {tree['max']:.2f}", f"{arrival:.2f}"])
    print_table("clock insertion (ns)",
                ["Clock pin", "Corner", "Clock report, routed: min to max, mean", "Model clock tree paths: min to max",
                 "Sign-off mean arrival"], rows, [16, 10, 30, 26, 18])

    # Port skew
    rows = []
    items = {item["name"]: item for item in report_items(report, "clocks", args.report)}
    for mode in ("func", "shift"):
        for corner in corners:
            for clock in clocks:
                item = items.get(f"port_skew/{mode}/{corner}/{clock}")
                if item is None:
                    fail(f"{args.report} has no port skew of {clock} at {corner} in {mode} mode")
                match = PORT_SKEW.match(item.get("text", ""))
                if not match:
                    fail(f"{args.report}: port_skew/{mode}/{corner}/{clock}: unparsed line: {item.get('text', '')}")
                skew, limit, _, earliest, mean, over, registers = match.groups()
                rows.append([mode, corner_label(corner), f"``{clock}``", fixed(float(skew)), limit, registers,
                             f"{float(earliest):.3f}, {float(mean):.3f}", over])
    print_table("port skew at the port registers, sign-off report (ns)",
                ["Mode", "Corner", "Clock", "Skew", "Limit", "Port registers", "Furthest, mean arrival", "Over"],
                rows, [8, 8, 16, 10, 8, 14, 22, 8])

    # Power and IR drop
    names = [("clock_power_mw", "clock network"), ("sequential_power_mw", "registers"),
             ("combinational_power_mw", "logic"), ("macro_power_mw", "SRAM macros"), ("power_mw", "block")]
    total = report_figure(report, "power_mw", args.report)
    rows = [[label, f"{report_figure(report, key, args.report):.2f}",
             f"{100.0 * report_figure(report, key, args.report) / total:.1f}"] for key, label in names]
    power_text = next((item["text"] for item in report_items(report, "power", args.report) if item["name"] == "total"), None)
    if power_text is None:
        fail(f"{args.report} has no power total item")
    print_table(f"power by group, sign-off report ({power_text.split(' on ', 1)[-1]})",
                ["Group", "mW", "% of block"], rows, [40, 30, 30])
    rows = []
    for item in report_items(report, "ir", args.report):
        if not item["name"].startswith("drop/"):
            continue
        match = IR_DROP.match(item.get("text", ""))
        if not match:
            fail(f"{args.report}: {item['name']}: unparsed line: {item.get('text', '')}")
        percent, limit, millivolts, where = match.groups()
        rows.append([f"``{item['name'][5:]}``", f"{float(millivolts):.1f} mV ({float(percent):.2f}%)", f"{limit}%",
                     f"``{where}``"])
    if len(rows) != 2:
        fail(f"{args.report} gives the drop of {len(rows)} rails, expected two")
    print_table("static IR drop by rail, sign-off report", ["Rail", "Block drop", "Limit", "Worst at"],
                rows, [16, 28, 16, 40])

    # Scan chains
    lengths, lockups, flops = scan_chains(os.path.join(args.views, f"{args.top}.v"), args.chains)
    rows = [[str(chain), str(length), ", ".join(name for number, name in lockups if number == chain) or "none"]
            for chain, length in enumerate(lengths)]
    rows.append(["all", str(sum(lengths)), f"{flops} scan flops in the netlist"])
    if sum(lengths) != flops:
        fail(f"the chains hold {sum(lengths)} flops of the netlist's {flops}")
    print_table("scan chains traced in the hand-off netlist", ["Chain", "Flops", "Lockup latches"], rows, [20, 20, 60])

    # Abstract supply ports
    lef_path = os.path.join(args.views, f"{args.top}.lef")
    print_table("supply ports of the abstract", ["Net", "Straps", "Port at each end (met5)",
                "Strap positions, bottom edge of the port"], strap_rows(supply_ports(lef_path), lef_path),
                [12, 12, 30, 46])

    # LVS of the sign-off run
    lvs = [item for item in report_items(report, "lvs", args.report) if item["name"].startswith("top/")]
    if len(lvs) != 1:
        fail(f"{args.report} has no LVS result of the top")
    print(f".. sign-off LVS: {lvs[0]['status']}, {lvs[0]['text']}")
    print(f"HANDOFF FIGURES PASS: {args.views}, {args.report}")


if __name__ == "__main__":
    main()
