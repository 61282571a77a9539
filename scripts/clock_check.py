#!/usr/bin/env python3

import argparse
import math
import os
import sys

STAGES = {
    "cts": ("clock tree stage", "at the clock tree stage"),
    "groute": ("global route", "at global route"),
    "final": ("routed database", "on the routed database"),
}
failures = []


def fail(message):
    failures.append(message)


def read_figures(path, stage, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except FileNotFoundError:
        fail(f"no figures file {path}")
        return None
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
        return None
    figures = {}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) != 2:
            fail(f"{path} line {number} is not a key and a value: {text}")
            continue
        figures[fields[0]] = fields[1]
    for key, expected in (("stage", stage), ("corner", corner)):
        if figures.get(key) != expected:
            fail(f"{path} gives {key} {figures.get(key, 'none')}, expected {expected}")
    return figures


def figure(figures, path, key):
    if figures is None:
        return None
    if key not in figures:
        fail(f"{path} has no {key}")
        return None
    try:
        value = float(figures[key])
    except ValueError:
        fail(f"{path}: {key} {figures[key]} is not a number")
        return None
    if not math.isfinite(value):
        fail(f"{path}: {key} is {figures[key]}")
        return None
    return value


def limit(text, name):
    try:
        value = float(text)
    except ValueError:
        fail(f"{name} is not set to a number ({text!r})")
        return None
    if not math.isfinite(value) or value <= 0:
        fail(f"{name} must be above zero, not {text}")
        return None
    return value


def main():
    parser = argparse.ArgumentParser(description=(
        "Hold the clock report's figures at the slow corner against the clock tree "
        "limits of flow/block.tcl."))
    parser.add_argument("directory", help="folder of the clock_STAGE_CORNER.figures files")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--clock", required=True, help="the core clock")
    parser.add_argument("--max-skew", required=True, metavar="NS", help="clock_max_skew")
    parser.add_argument("--max-insertion", required=True, metavar="NS", help="clock_max_insertion")
    parser.add_argument("--max-cells", required=True, metavar="COUNT", help="clock_max_cells")
    args = parser.parse_args()

    max_skew = limit(args.max_skew, "clock_max_skew")
    max_insertion = limit(args.max_insertion, "clock_max_insertion")
    max_cells = limit(args.max_cells, "clock_max_cells")

    files = {}
    for stage in STAGES:
        path = os.path.join(args.directory, f"clock_{stage}_{args.corner}.figures")
        files[stage] = (path, read_figures(path, stage, args.corner))

    clock = args.clock
    groute_figures = files["groute"][1] or {}
    wire_kind = groute_figures.get("wire_kind", "unstated").replace("_", " ")
    rows = [
        ("cts", f"{clock}_spread_ns", "spread (ns)", max_skew, "clock_max_skew"),
        ("final", f"{clock}_insertion_mean_ns", "mean insertion (ns)", max_insertion, "clock_max_insertion"),
        ("final", f"{clock}_cells", "clock cells", max_cells, "clock_max_cells"),
        ("final", f"{clock}_spread_ns", "spread (ns)", None, None),
        ("groute", f"{clock}_insertion_mean_ns", "mean insertion (ns)", None, None),
        ("groute", f"{clock}_spread_ns", "spread (ns)", None, None),
        ("groute", f"{clock}_cells", "clock cells", None, None),
        ("groute", f"{clock}_wire_um", f"clock wire (um, {wire_kind})", None, None),
    ]

    print(f"clock check of {clock} at {args.corner}")
    print(f"{'figure':44s} {'value':>9s} {'limit':>9s}")
    for stage, key, label, bound, name in rows:
        path, figures = files[stage]
        value = figure(figures, path, key)
        digits = 3 if key.endswith("_ns") else 0
        shown = "missing" if value is None else f"{value:.{digits}f}"
        bound_text = "-" if bound is None else f"{bound:.{digits}f}"
        over = value is not None and bound is not None and value > bound
        title, where = STAGES[stage]
        print(f"{title + ', ' + label:44s} {shown:>9s} {bound_text:>9s}{'  over' if over else ''}")
        if not over:
            continue
        if key.endswith("_cells"):
            fail(f"{clock} has {shown} clock cells {where}, over {name} {bound_text}")
        else:
            fail(f"{clock} {label.replace(' (ns)', '')} {where} is {shown} ns, over {name} {bound_text} ns")

    for message in failures:
        print(f"CLOCK CHECK FAIL: {message}")
    if failures:
        sys.exit(1)
    print("CLOCK CHECK PASS")


if __name__ == "__main__":
    main()
