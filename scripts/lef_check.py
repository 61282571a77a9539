#!/usr/bin/env python3

import argparse
import math
import re
import sys

EPSILON = 1e-4


class Complaints:
    def __init__(self):
        self.lines = []

    def add(self, message):
        self.lines.append(message)
        print(f"FAIL: {message}")


def stop(message):
    print(f"LEF CHECK FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


def setting(text, name):
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)", text, re.MULTILINE)
    if not match:
        stop(f"the settings set no {name}")
    return match.group(1)


def spacing_of(tech_text, layer):
    match = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}\s*$", tech_text, re.MULTILINE | re.DOTALL)
    if not match:
        stop(f"the technology LEF has no layer {layer}")
    body = re.sub(r"#.*", "", match.group(1))
    values = [float(value) for value in re.findall(r"^\s*SPACING\s+([0-9.]+)", body, re.MULTILINE)]
    table = re.search(r"SPACINGTABLE(.*?);", body, re.DOTALL)
    if table:
        for row in re.findall(r"WIDTH\s+([0-9.\s]+)", table.group(1)):
            values += [float(value) for value in row.split()[1:]]
    if not values:
        stop(f"the technology LEF gives no spacing for {layer}")
    return max(values)


def shapes(body):
    # (layer, rect) for every RECT of a PIN or OBS body
    found = []
    layer = None
    for number, line in enumerate(body.splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                rect = tuple(float(value) for value in words[1:5])
            except ValueError:
                stop(f"unreadable RECT: {line.strip()}")
            if len(rect) != 4 or words[5:6] != [";"]:
                stop(f"unreadable RECT: {line.strip()}")
            found.append((layer, rect))
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            stop(f"unhandled {words[0]}: {line.strip()}")
    return found


def distance(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0.0)
    dy = max(first[1] - second[3], second[1] - first[3], 0.0)
    return math.hypot(dx, dy)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=(
        "Check that a block abstract carries VDD and VSS as pins at both ends of every "
        "met5 strap, with the met5 obstruction cut back from them by the layer's spacing "
        "and kept everywhere else."))
    parser.add_argument("lef")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--settings", default="flow/block.tcl")
    parser.add_argument("--layer", default="met5")
    args = parser.parse_args()

    settings = read(args.settings)
    supplies = {setting(settings, "power_net"): "POWER", setting(settings, "ground_net"): "GROUND"}
    strap_width = float(setting(settings, "strap5_width"))
    strap_pitch = float(setting(settings, "strap5_pitch"))
    pin_length = float(setting(settings, "supply_pin_length"))
    spacing = spacing_of(read(args.tech_lef), args.layer)

    text = read(args.lef)
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.MULTILINE)
    if len(macros) != 1:
        stop(f"{args.lef} holds {len(macros)} macros, expected one")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    if not size:
        stop(f"{args.lef} gives no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.MULTILINE | re.DOTALL)
    obstructions = [rect for layer, rect in shapes(obstruction.group(1)) if layer == args.layer] if obstruction else []

    complaints = Complaints()
    pin_rects = []
    ends_by_net = {}
    for net, use in supplies.items():
        match = re.search(rf"^\s*PIN\s+{net}\s*$(.*?)^\s*END\s+{net}\s*$", text, re.MULTILINE | re.DOTALL)
        if not match:
            complaints.add(f"no pin {net}")
            continue
        if not re.search(rf"^\s*USE\s+{use}\s*;", match.group(1), re.MULTILINE):
            complaints.add(f"pin {net} is not USE {use}")
        rects = [rect for layer, rect in shapes(match.group(1)) if layer == args.layer]
        pin_rects += [(net, rect) for rect in rects]

        # STRAP ENDS
        # An end is a port that touches the die edge, one strap wide and at
        # least the block pin's length deep.
        ends = {"left": {}, "right": {}}
        for rect in rects:
            for edge, touches, depth in (("left", abs(rect[0]) < EPSILON, rect[2] - rect[0]),
                                         ("right", abs(rect[2] - width) < EPSILON, rect[2] - rect[0])):
                if touches:
                    key = (round(rect[1], 3), round(rect[3], 3))
                    ends[edge][key] = max(ends[edge].get(key, 0.0), depth)
        for edge, found in ends.items():
            if not found:
                complaints.add(f"{net} has no {args.layer} port at the {edge} edge")
            for (low, high), depth in sorted(found.items()):
                if abs(high - low - strap_width) > EPSILON:
                    complaints.add(f"{net} port at the {edge} edge, y {fmt(low)}, is {fmt(high - low)} um high, not the strap's {fmt(strap_width)} um")
                if depth < pin_length - EPSILON:
                    complaints.add(f"{net} port at the {edge} edge, y {fmt(low)}, reaches {fmt(depth)} um in, less than {fmt(pin_length)} um")
        for edge, other in (("left", "right"), ("right", "left")):
            for low, high in sorted(set(ends[edge]) - set(ends[other])):
                complaints.add(f"{net} strap at y {fmt(low)} has a port at the {edge} end only")
        ends_by_net[net] = sorted(set(ends["left"]) | set(ends["right"]))

    # STRAP PITCH
    # Each rail's ends stand one strap pitch apart, from within a pitch of
    # the bottom edge to within a pitch of the top edge.
    for net, ends in ends_by_net.items():
        if not ends:
            continue
        for (low, _), (next_low, _) in zip(ends, ends[1:]):
            if abs(next_low - low - strap_pitch) > EPSILON:
                complaints.add(f"{net} strap ends at y {fmt(low)} and {fmt(next_low)} are {fmt(next_low - low)} um apart, not {fmt(strap_pitch)}")
        if ends[0][0] >= strap_pitch or height - ends[-1][1] >= strap_pitch:
            complaints.add(f"{net} strap ends span y {fmt(ends[0][0])} to {fmt(ends[-1][1])}, a strap is missing at the die's top or bottom")

    # CLEARANCE
    blocked = {}
    for net, pin in pin_rects:
        for obs in obstructions:
            gap = distance(pin, obs)
            if gap < spacing - EPSILON:
                kind = "covers" if overlaps(pin, obs) else "is within spacing of"
                blocked.setdefault((net, kind), []).append((pin, gap))
    for (net, kind), found in sorted(blocked.items()):
        pin, gap = found[0]
        total = sum(1 for name, _ in pin_rects if name == net)
        complaints.add(f"{args.layer} obstruction {kind} {len(found)} of {total} {net} port shapes, first at x {fmt(pin[0])} y {fmt(pin[1])} ({fmt(gap)} um, spacing {fmt(spacing)})")

    # COVERAGE
    # Away from the ports' clearance the obstruction must still cover all
    # of met5, which the block's straps use across the die.
    die = (0.0, 0.0, width, height)
    halos = [(rect[0] - spacing, rect[1] - spacing, rect[2] + spacing, rect[3] + spacing) for _, rect in pin_rects]
    covers = obstructions + [rect for _, rect in pin_rects] + halos
    x_edges = sorted({0.0, width} | {x for rect in covers for x in (rect[0], rect[2]) if 0.0 < x < width})
    y_edges = sorted({0.0, height} | {y for rect in covers for y in (rect[1], rect[3]) if 0.0 < y < height})
    open_area = 0.0
    first_open = None
    for row in range(len(y_edges) - 1):
        middle_y = (y_edges[row] + y_edges[row + 1]) / 2
        for column in range(len(x_edges) - 1):
            middle_x = (x_edges[column] + x_edges[column + 1]) / 2
            if not any(rect[0] < middle_x < rect[2] and rect[1] < middle_y < rect[3] for rect in covers):
                open_area += (x_edges[column + 1] - x_edges[column]) * (y_edges[row + 1] - y_edges[row])
                first_open = first_open or (x_edges[column], y_edges[row])
    if open_area > EPSILON:
        complaints.add(f"{fmt(open_area)} um2 of {args.layer} is neither obstructed nor a supply port's clearance, first at x {fmt(first_open[0])} y {fmt(first_open[1])}")

    counts = ", ".join(f"{net} {len(ends)} straps" for net, ends in ends_by_net.items())
    if complaints.lines:
        print(f"LEF CHECK FAIL: {args.lef}: {len(complaints.lines)} complaints ({counts})")
        sys.exit(1)
    print(f"LEF CHECK PASS: {args.lef}: {counts}, ports at both strap ends on {args.layer}, "
          f"obstruction {fmt(spacing)} um clear of them and closed elsewhere")


if __name__ == "__main__":
    main()
