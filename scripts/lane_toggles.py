#!/usr/bin/env python3
"""Toggle counts of the X-drop lanes and matrix read ports in the power window.

Reads the activity that sign-off's power check annotates (transitions per
second for each pin) and the workload run's log, multiplies each rate by the
window's length, and holds every row at or above its floor.
"""
import argparse
import re
import sys

NUMBER = r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?"
ACTIVITY = re.compile(rf'^set "::so::activity\((.+)\)" \{{({NUMBER}) ({NUMBER})\}}$')
FIGURE = re.compile(r'^FIGURE (\S+) (\S+)$')

# FLOORS
# Each row must toggle at least this often inside the window.
FLOORS = {"score": 2500, "best": 300, "drop": 300, "read": 3500, "unit": 4500}


def read_activity(path):
    rates = {}
    closed = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            # The annotation loop follows the table and ends the file
            if line.startswith("foreach {objects setter}"):
                closed = True
                break
            match = ACTIVITY.match(line)
            if not match:
                sys.exit(f"lane_toggles: {path}:{number}: unparsed line: {line[:120]}")
            name = match.group(1).replace("\\", "")
            rates[name] = float(match.group(2))
    if not rates or not closed:
        sys.exit(f"lane_toggles: {path}: no activity table, or the table does not end")
    return rates


def read_window(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = FIGURE.match(line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    missing = [name for name in ("window_start_ns", "window_end_ns") if name not in figures]
    if missing:
        sys.exit(f"lane_toggles: {path}: no FIGURE {', '.join(missing)}")
    start, end = figures["window_start_ns"], figures["window_end_ns"]
    if end <= start:
        sys.exit(f"lane_toggles: {path}: empty window {start} to {end}")
    return start, end


def count(rates, patterns, seconds):
    """Sum of transitions over every pin matching one of the patterns."""
    total = 0.0
    found = 0
    for pattern in patterns:
        regex = re.compile(pattern)
        for name, rate in rates.items():
            if regex.fullmatch(name):
                total += rate * seconds
                found += 1
    if not found:
        sys.exit(f"lane_toggles: no pin matches {' or '.join(patterns)}")
    return round(total), found


def register(unit, name):
    return rf"u_extender\.{unit}\.{name}\$_DFF\w*_\.Q"


def rows():
    """(row, kind, patterns) for each lane, unit and matrix port."""
    table = []
    for side, unit, port in (("left", "u_left_unit", 1), ("right", "u_right_unit", 0)):
        for lane in range(4):
            where = f"{side} lane {lane}"
            table.append((f"{where} score prefix1_q[{lane}]", "score",
                          [register(unit, rf"prefix1_q\[{lane}\]\[\d+\]")]))
            table.append((f"{where} best rise7_q[{lane}] above7_q[{lane}]", "best",
                          [register(unit, rf"rise7_q\[{lane}\]"), register(unit, rf"above7_q\[{lane}\]")]))
            if lane < 3:
                table.append((f"{where} drop fall2_q[{lane}]", "drop",
                              [register(unit, rf"fall2_q\[{lane}\]\[\d+\]")]))
            else:
                table.append((f"{where} drop drop_q", "drop", [register(unit, r"drop_q\[\d+\]")]))
            table.append((f"{where} read u_matrix{lane} dout{port}", "read",
                          [rf"u_extender\.u_matrix{lane}\.u_macro\.dout{port}\[\d+\]"]))
        table.append((f"{side} unit best best_q", "unit", [register(unit, r"best_q\[\d+\]")]))
    return table


def write_excerpt(path, out):
    patterns = [re.compile(pattern) for _, _, group in rows() for pattern in group]
    kept = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("foreach {objects setter}"):
            kept.extend(lines[index:])
            break
        match = ACTIVITY.match(line)
        if match and any(pattern.fullmatch(match.group(1).replace("\\", "")) for pattern in patterns):
            kept.append(line)
    with open(out, "w") as handle:
        handle.write("\n".join(kept) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="activity.tcl of the power check")
    parser.add_argument("log", help="the workload run's log with the window FIGURE lines")
    parser.add_argument("--excerpt", help="write the activity lines that the rows read, and the closing loop, to this file")
    args = parser.parse_args()

    rates = read_activity(args.activity)
    if args.excerpt:
        write_excerpt(args.activity, args.excerpt)
    start, end = read_window(args.log)
    seconds = (end - start) * 1e-9
    print(f"window {start:.3f} to {end:.3f} ns ({(end - start) / 12.5:.0f} cycles of 12.5 ns)")

    short = []
    print(f"{'row':<48} {'pins':>5} {'toggles':>9} {'floor':>7}")
    for name, kind, patterns in rows():
        toggles, pins = count(rates, patterns, seconds)
        floor = FLOORS[kind]
        mark = "" if toggles >= floor else "  SHORT"
        print(f"{name:<48} {pins:>5} {toggles:>9} {floor:>7}{mark}")
        if toggles < floor:
            short.append(name)

    if short:
        print(f"FAIL: {len(short)} rows below their floor")
        return 1
    print("PASS: every lane and read port toggles above its floor")
    return 0


if __name__ == "__main__":
    sys.exit(main())
