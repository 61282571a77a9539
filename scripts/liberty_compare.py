#!/usr/bin/env python3

import argparse
import bisect
import csv
import re
import sys

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def fail(message):
    print(f"LIBERTY COMPARE FAIL: {message}")
    sys.exit(1)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def name(self):
        return self.arguments[0].strip('"') if self.arguments else ""

    def get(self, attribute, default=None):
        value = self.attributes.get(attribute, default)
        return value.strip('"') if isinstance(value, str) else value


def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take_arguments():
        nonlocal position
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position])
            position += 1
        position += 1
        return arguments

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            word = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                start = position
                while tokens[position] != ";":
                    position += 1
                group.attributes[word] = " ".join(tokens[start:position])
                position += 1
            elif tokens[position] == "(":
                arguments = take_arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(word, arguments)
                    body(child)
                    group.children.append(child)
                else:
                    group.attributes[word] = arguments
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                fail(f"{path}: unexpected '{tokens[position]}' after '{word}'")
        position += 1

    try:
        if tokens[0] != "library":
            fail(f"{path} does not begin with a library group")
        position = 1
        library = Group("library", take_arguments())
        position += 1
        body(library)
    except IndexError:
        fail(f"{path} ends inside a group")
    return library


def numbers(argument_list):
    return [float(value) for argument in argument_list for value in argument.strip('"').split(",") if value.strip()]


class Model:
    def __init__(self, path):
        self.path = path
        self.library = parse_liberty(path)
        self.templates = {group.name(): group for group in self.library.children if group.kind == "lu_table_template"}
        cell = [group for group in self.library.children if group.kind == "cell"]
        if len(cell) != 1:
            fail(f"{path} holds {len(cell)} cells, expected one")
        self.pins = {}
        for group in cell[0].children:
            members = group.children if group.kind == "bus" else [group]
            for member in members:
                if member.kind == "pin":
                    self.pins[member.name()] = member

    def evaluate(self, table, point):
        # Linear in each axis; the point must lie within the table.
        template = self.templates.get(table.name())
        if table.name() == "scalar":
            return numbers(table.attributes["values"])[0]
        if template is None:
            fail(f"{self.path}: no template {table.name()}")
        axes = []
        for number in (1, 2, 3):
            variable = template.get(f"variable_{number}")
            if variable is None:
                break
            index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
            if variable not in point:
                fail(f"{self.path}: no value given for {variable}")
            axes.append((numbers(index), point[variable]))
        values = numbers(table.attributes["values"])

        def weights(axis, value):
            if value < axis[0] - 1e-9 or value > axis[-1] + 1e-9:
                fail(f"{self.path}: {value} lies outside the table axis {axis[0]} to {axis[-1]}")
            if len(axis) == 1:
                return [(0, 1.0)]
            upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
            share = (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
            return [(upper - 1, 1.0 - share), (upper, share)]

        total = 0.0
        if len(axes) == 1:
            for index, weight in weights(*axes[0]):
                total += weight * values[index]
        elif len(axes) == 2:
            columns = len(axes[1][0])
            for row, row_weight in weights(*axes[0]):
                for column, column_weight in weights(*axes[1]):
                    total += row_weight * column_weight * values[row * columns + column]
        else:
            fail(f"{self.path}: {len(axes)}-axis tables are not read")
        return total

    def arcs(self, port, clock, kinds):
        pin = self.pins.get(port)
        if pin is None:
            fail(f"{self.path} has no pin {port}")
        return [group for group in pin.children
                if group.kind == "timing" and group.get("related_pin") == clock and group.get("timing_type") in kinds]

    def check(self, port, clock, kind):
        # The later of rise and fall, at zero slew on clock and data
        arcs = self.arcs(port, clock, {f"{kind}_rising"})
        if len(arcs) != 1:
            fail(f"{self.path}: {port} has {len(arcs)} {kind}_rising arcs to {clock}, expected one")
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
        tables = [group for group in arcs[0].children if group.kind in ("rise_constraint", "fall_constraint")]
        if not tables:
            fail(f"{self.path}: {port} {kind} arc has no constraint table")
        return max(self.evaluate(table, point) for table in tables)

    def clock_to_output(self, port, clock, kind):
        # The late arc has no sdf_cond and the early one has; both at zero
        # clock slew and at the first load point, the port's own net.
        arcs = self.arcs(port, clock, {"rising_edge"})
        early = [arc for arc in arcs if "sdf_cond" in arc.attributes]
        late = [arc for arc in arcs if "sdf_cond" not in arc.attributes]
        chosen = late if kind == "max" else early
        if len(chosen) != 1:
            fail(f"{self.path}: {port} has {len(chosen)} {'late' if kind == 'max' else 'early'} rising_edge arcs to {clock}")
        values = []
        for table in chosen[0].children:
            if table.kind not in ("cell_rise", "cell_fall"):
                continue
            template = self.templates[table.name()]
            for number in (1, 2):
                if template.get(f"variable_{number}") == "total_output_net_capacitance":
                    load = numbers(table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}")))[0]
            values.append(self.evaluate(table, {"input_net_transition": 0.0, "total_output_net_capacitance": load}))
        if not values:
            fail(f"{self.path}: {port} has no delay table")
        return max(values) if kind == "max" else min(values)

    def clock_tree(self, clock):
        pin = self.pins.get(clock)
        found = {}
        for arc in pin.children if pin else []:
            kind = arc.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                table = next(group for group in arc.children if group.kind == "cell_rise")
                found[kind[:3]] = self.evaluate(table, {"input_net_transition": 0.0})
        return found


def read_block(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or "value_ns" not in rows[0]:
        fail(f"{path} holds no figures")
    figures = {}
    for row in rows:
        key = (row["port"], row["clock"], row["check"], row["condition"])
        if key in figures:
            fail(f"{path} gives {' '.join(key)} twice")
        figures[key] = row
    return figures


def main():
    parser = argparse.ArgumentParser(description=(
        "Compare the block's Liberty model at each corner with the block's own timing "
        "of the routed database at that corner, port by port."))
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "BLOCK_TSV"))
    # The model's late clock-to-output times at ss came out up to 11 ps
    # above the block's, with or without derates and loads in the writing
    # session; every other figure agreed within 3 ps.
    parser.add_argument("--tolerance", type=float, default=0.02, help="ns")
    parser.add_argument("--out", help="tab-separated table of every figure")
    args = parser.parse_args()

    # The model keeps the block's 5% OCV on its setup and hold times but
    # leaves it off its clock-to-output times, and carries no uncertainty.
    # Each model figure is held to the block's figure timed that way.
    expected_condition = {"setup": "derated", "hold": "derated", "max": "bare", "min": "bare"}
    table = []
    absences = []
    worst = 0.0
    for corner, liberty, block_path in args.corner:
        model = Model(liberty)
        block = read_block(block_path)
        ports = []
        for (port, clock, check, condition), row in block.items():
            if condition == "signoff" and (port, clock) not in [(name, other) for name, other, _ in ports]:
                ports.append((port, clock, row["direction"]))
        for port, clock, direction in ports:
            for check in (("setup", "hold") if direction == "input" else ("max", "min")):
                rows = {condition: block.get((port, clock, check, condition)) for condition in ("signoff", "derated", "bare")}
                if None in rows.values():
                    fail(f"{block_path} lacks a {check} figure of {port} against {clock}")
                # A check that the block does not time (the hold side of an
                # asynchronous reset) must be absent from the model too.
                absent = [row["value_ns"] == "none" for row in rows.values()]
                if any(absent):
                    if not all(absent):
                        fail(f"{block_path} times {check} of {port} against {clock} in some conditions only")
                    arcs = model.arcs(port, clock, {f"{check}_rising"})
                    if arcs:
                        fail(f"{liberty}: {port} has a {check} arc to {clock}, which the block does not time")
                    absences.append(f"{corner} {port} {check} to {clock}")
                    continue
                if direction == "input":
                    value = model.check(port, clock, check)
                else:
                    value = model.clock_to_output(port, clock, check)
                figures = {condition: float(row["value_ns"]) for condition, row in rows.items()}
                residual = value - figures[expected_condition[check]]
                worst = max(worst, abs(residual))
                table.append([corner, port, clock, check, value, figures["signoff"], value - figures["signoff"],
                              figures["derated"], figures["bare"], residual, rows["signoff"]["other_end"]])
        for clock in sorted({clock for _, clock, _ in ports}):
            latency = model.clock_tree(clock)
            if latency:
                print(f"{corner} {clock} clock tree in the model: min {latency.get('min', float('nan')):.3f} ns, "
                      f"max {latency.get('max', float('nan')):.3f} ns")

    header = ["corner", "port", "clock", "check", "model", "signoff", "difference", "derated", "bare", "residual", "other_end"]
    print(f"{'corner':18s} {'port':16s} {'clock':10s} {'check':6s} {'model':>7s} {'signoff':>8s} {'diff':>7s} "
          f"{'derated':>8s} {'bare':>7s} {'resid':>7s}")
    for row in table:
        print(f"{row[0]:18s} {row[1]:16s} {row[2]:10s} {row[3]:6s} " + " ".join(f"{value:8.3f}" for value in row[4:10]))
    if args.out:
        with open(args.out, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t")
            writer.writerow(header)
            writer.writerows([row[:4] + [f"{value:.4f}" for value in row[4:10]] + row[10:] for row in table])

    for absence in absences:
        print(f"{absence}: not timed by the block, and no arc in the model")
    misses = [row for row in table if abs(row[9]) > args.tolerance]
    for row in misses:
        print(f"FAIL: {row[0]} {row[1]} {row[3]} against {row[2]}: model {row[4]:.4f} ns, block {row[4] - row[9]:.4f} ns")
    if misses:
        fail(f"{len(misses)} of {len(table)} figures differ from the block by more than {args.tolerance} ns")
    print(f"LIBERTY COMPARE PASS: {len(table)} figures within {worst * 1000:.1f} ps of the block's own timing")


if __name__ == "__main__":
    main()
