#!/usr/bin/env python3

import argparse
import re
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def fail(message):
    print(f"lef_supply_pins: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def layer_spacing(tech_text, layer):
    match = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}\s*$", tech_text, re.MULTILINE | re.DOTALL)
    if not match:
        fail(f"the technology LEF has no layer {layer}")
    body = re.sub(r"#.*", "", match.group(1))
    values = [float(value) for value in re.findall(r"^\s*SPACING\s+([0-9.]+)", body, re.MULTILINE)]
    table = re.search(r"SPACINGTABLE(.*?);", body, re.DOTALL)
    if table:
        for row in re.findall(r"WIDTH\s+([0-9.\s]+)", table.group(1)):
            values += [float(value) for value in row.split()[1:]]
    if not values:
        fail(f"the technology LEF gives no spacing for {layer}")
    return max(values)


def rects_of(text):
    return [tuple(float(value) for value in match)
            for match in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text)]


def layer_rects(body, layer):
    # RECTs that follow "LAYER layer ;" up to the next LAYER or END
    found = []
    current = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            current = words[1]
        elif words[0] in ("END", "PORT"):
            current = None
        elif words[0] == "RECT" and current == layer:
            found += rects_of(line)
    return found


def subtract(area, holes):
    # Cut the holes out of one rectangle; the rest comes back as rectangles
    # of the grid that the hole edges make, merged along x, then along y.
    x_edges = sorted({area[0], area[2]} | {x for hole in holes for x in (hole[0], hole[2]) if area[0] < x < area[2]})
    y_edges = sorted({area[1], area[3]} | {y for hole in holes for y in (hole[1], hole[3]) if area[1] < y < area[3]})

    def open_cell(x0, y0, x1, y1):
        middle_x = (x0 + x1) / 2
        middle_y = (y0 + y1) / 2
        return not any(hole[0] < middle_x < hole[2] and hole[1] < middle_y < hole[3] for hole in holes)

    strips = []
    for row in range(len(y_edges) - 1):
        y0, y1 = y_edges[row], y_edges[row + 1]
        start = None
        for column in range(len(x_edges) - 1):
            x0, x1 = x_edges[column], x_edges[column + 1]
            if open_cell(x0, y0, x1, y1):
                start = x0 if start is None else start
                end = x1
            elif start is not None:
                strips.append([start, y0, end, y1])
                start = None
        if start is not None:
            strips.append([start, y0, end, y1])

    merged = []
    for strip in strips:
        above = next((rect for rect in merged if rect[0] == strip[0] and rect[2] == strip[2] and rect[3] == strip[1]), None)
        if above:
            above[3] = strip[3]
        else:
            merged.append(strip)
    return merged


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=(
        "Give the abstract's VDD and VSS pins one port at each end of every met5 strap, "
        "and cut the met5 obstruction back from them by the layer's spacing."))
    parser.add_argument("abstract", help="LEF written by write_abstract_lef")
    parser.add_argument("output")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer", default="met5")
    args = parser.parse_args()

    text = read(args.abstract)
    spacing = layer_spacing(read(args.tech_lef), args.layer)

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    if not size:
        fail(f"{args.abstract} gives no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # SUPPLY PINS
    # write_abstract_lef gives each strap end twice: a 1.6 um piece of the
    # strap and the 6 um block pin of the power grid stage. One port is kept
    # for each end, as wide as both.
    pins = {}
    for net, use in SUPPLIES.items():
        match = re.search(rf"^  PIN {net}\n.*?^  END {net}\n", text, re.MULTILINE | re.DOTALL)
        if not match:
            fail(f"{args.abstract} has no pin {net}")
        ends = {}
        for rect in layer_rects(match.group(0), args.layer):
            if rect[0] <= 0.0:
                edge = "left"
            elif rect[2] >= width:
                edge = "right"
            else:
                continue
            key = (edge, rect[1], rect[3])
            low, high = ends.get(key, (rect[0], rect[2]))
            ends[key] = (min(low, rect[0]), max(high, rect[2]))
        for edge in ("left", "right"):
            if not any(key[0] == edge for key in ends):
                fail(f"{net} has no {args.layer} shape at the {edge} edge")
        pins[net] = sorted((low, key[1], high, key[2]) for key, (low, high) in ends.items())

        lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for rect in pins[net]:
            lines += ["    PORT", f"      LAYER {args.layer} ;",
                      "        RECT " + " ".join(number(value) for value in rect) + " ;", "    END"]
        lines.append(f"  END {net}\n")
        text = text[: match.start()] + "\n".join(lines) + text[match.end():]

    # OBSTRUCTION
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.MULTILINE | re.DOTALL)
    if not obstruction:
        fail(f"{args.abstract} has no OBS")
    body = obstruction.group(1)
    layer_block = re.search(rf"^(\s*)LAYER {args.layer} ;\n((?:\s*RECT .*\n)+)", body, re.MULTILINE)
    if not layer_block:
        fail(f"{args.abstract} has no {args.layer} obstruction")
    holes = [(rect[0] - spacing, rect[1] - spacing, rect[2] + spacing, rect[3] + spacing)
             for rects in pins.values() for rect in rects]
    kept = []
    for area in rects_of(layer_block.group(2)):
        kept += subtract(area, holes)
    indent = layer_block.group(1)
    rect_lines = "".join(f"{indent} RECT " + " ".join(number(value) for value in rect) + " ;\n" for rect in kept)
    body = body[: layer_block.start(2)] + rect_lines + body[layer_block.end(2):]
    text = text[: obstruction.start(1)] + body + text[obstruction.end(1):]

    with open(args.output, "w") as handle:
        handle.write(text)
    counts = ", ".join(f"{net} {len(rects)}" for net, rects in pins.items())
    print(f"lef_supply_pins: {args.output}: {args.layer} strap-end ports {counts}, "
          f"obstruction in {len(kept)} rectangles, {number(spacing)} um clear of every port")


if __name__ == "__main__":
    main()
