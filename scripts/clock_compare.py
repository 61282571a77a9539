#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

LEVELS = ["branch", "tap", "gate", "mid", "leaf"]


class InputError(Exception):
    pass


# INPUTS
def read_tsv(path, columns):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise InputError(f"{path}: no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        raise InputError(f"{path}: missing column(s) {', '.join(missing)}")
    return rows


def read_run(name, sinks_path, cells_path, log_path, clock):
    sinks = []
    for row in read_tsv(sinks_path, ["pin", "clock", "kind", "arrival_ns", "path"]):
        if row["clock"] != clock or row["kind"] == "macro":
            continue
        steps = [step.split(":", 1) for step in row["path"].split()]
        sinks.append({"pin": row["pin"], "arrival": float(row["arrival_ns"]), "steps": steps})
    if not sinks:
        raise InputError(f"{sinks_path}: no register of {clock}")
    cells = {row["cell"]: row for row in read_tsv(cells_path, ["cell", "level", "master", "x_um", "y_um", "loads", "wire_um"])}
    target, rounds = read_balance(log_path, clock)
    return {"name": name, "sinks": sinks, "cells": cells, "target": target, "rounds": rounds}


# The balance log gives the target and each round's moves and spread, both
# with the SDC's late derate.
def read_balance(path, clock):
    target = None
    rounds = []
    with open(path) as stream:
        for line in stream:
            found = re.match(rf"clock balance of {re.escape(clock)} towards ([\d.]+) ns, round (\d+): (.*)", line)
            if found:
                target = float(found.group(1))
                moves = re.findall(r"(\w+)s (\d+) early on (\d+) delay cells, (\d+) late", found.group(3))
                rounds.append({"round": int(found.group(2)), "moves": moves})
                continue
            found = re.match(rf"balance round (\d+): {re.escape(clock)} arrival ([\d.]+) to ([\d.]+) ns.*spread ([\d.]+) ns", line)
            if found and rounds and rounds[-1]["round"] == int(found.group(1)):
                rounds[-1].update(low=float(found.group(2)), high=float(found.group(3)), spread=float(found.group(4)))
    if target is None or not rounds or any("spread" not in entry for entry in rounds):
        raise InputError(f"{path}: no complete balance of {clock}")
    return target, rounds


def quantile(values, fraction):
    values = sorted(values)
    return values[int(fraction * (len(values) - 1))]


def subtrees(run, level):
    groups = defaultdict(list)
    delayed = {}
    for sink in run["sinks"]:
        steps = sink["steps"]
        for index, (step_level, name) in enumerate(steps):
            if step_level == level:
                groups[name].append(sink["arrival"])
                above = [kind for kind, _ in steps[:index]]
                delayed[name] = "own" if above and above[-1] == "delay" else ("above" if "delay" in above else "")
    result = {}
    for name, arrivals in groups.items():
        cell = run["cells"][name]
        result[name] = {"sinks": len(arrivals), "min": min(arrivals), "mean": sum(arrivals) / len(arrivals),
                        "max": max(arrivals), "x": float(cell["x_um"]), "y": float(cell["y_um"]),
                        "master": cell["master"], "loads": int(cell["loads"]), "wire": float(cell["wire_um"]),
                        "delay": delayed[name]}
    return result


def path_text(steps):
    return "/".join(name for level, name in steps if level not in ("root", "trunk"))


# REPORT
def report(runs, window, derate, count):
    for run in runs:
        target = run["target"] / derate
        run["low"], run["high"] = target - window / 2 / derate, target + window / 2 / derate
        print(f"\nBALANCE {run['name']}")
        print(f"target {run['target']:.3f} ns derated, {target:.3f} nominal; window {run['low']:.3f} to {run['high']:.3f} ns nominal")
        for entry in run["rounds"]:
            moves = ", ".join(f"{level} {early}/{delays}/{late}" for level, early, delays, late in entry["moves"])
            print(f"round {entry['round']}: {entry['low']:.3f} to {entry['high']:.3f}, spread {entry['spread']:.3f} "
                  f"(early/delay cells/late: {moves})")

    print("\nARRIVALS (nominal, registers and latches)")
    print(f"{'run':12} {'sinks':>6} {'min':>7} {'q25':>7} {'median':>7} {'q75':>7} {'max':>7} {'spread':>7} {'under':>6} {'over':>6}")
    for run in runs:
        arrivals = [sink["arrival"] for sink in run["sinks"]]
        under = sum(1 for value in arrivals if value < run["low"])
        over = sum(1 for value in arrivals if value > run["high"])
        print(f"{run['name']:12} {len(arrivals):6d} {min(arrivals):7.3f} {quantile(arrivals, 0.25):7.3f} "
              f"{quantile(arrivals, 0.5):7.3f} {quantile(arrivals, 0.75):7.3f} {max(arrivals):7.3f} "
              f"{max(arrivals) - min(arrivals):7.3f} {under:6d} {over:6d}")

    print("\nSUBTREES against the window (mean under or over, and those with a sink beyond it)")
    print(f"{'run':12} {'level':6} {'cells':>6} {'under':>6} {'over':>6} {'max over':>9} {'over, delay above':>18} "
          f"{'over, largest':>14} {'sink under':>11} {'sink over':>10}")
    for run in runs:
        for level in LEVELS:
            cells = subtrees(run, level).values()
            over = [cell for cell in cells if cell["mean"] > run["high"]]
            worst = max((cell["max"] - run["high"] for cell in cells), default=0.0)
            largest = sum(1 for cell in over if cell["master"] in ("clkbuf_16", "sdlclkp_4"))
            print(f"{run['name']:12} {level:6} {len(cells):6d} {sum(1 for cell in cells if cell['mean'] < run['low']):6d} "
                  f"{len(over):6d} {worst:+9.3f} {sum(1 for cell in over if cell['delay']):18d} {largest:14d} "
                  f"{sum(1 for cell in cells if cell['min'] < run['low']):11d} {sum(1 for cell in cells if cell['max'] > run['high']):10d}")

    for run in runs:
        print(f"\nBRANCHES {run['name']} (delay: own cell in front, or one above)")
        for name, cell in sorted(subtrees(run, "branch").items(), key=lambda item: item[1]["x"]):
            print(f"{name:20} ({cell['x']:5.0f}, {cell['y']:5.0f}) {cell['master']:10} {cell['loads']:2d} loads {cell['wire']:5.0f} um "
                  f"{cell['sinks']:5d} sinks {cell['min']:.3f} {cell['mean']:.3f} {cell['max']:.3f} {cell['delay']}")
        print(f"TAPS {run['name']}, latest {count}")
        for name, cell in sorted(subtrees(run, "tap").items(), key=lambda item: -item[1]["max"])[:count]:
            print(f"{name:20} ({cell['x']:5.0f}, {cell['y']:5.0f}) {cell['master']:10} {cell['loads']:2d} loads {cell['wire']:5.0f} um "
                  f"{cell['sinks']:5d} sinks {cell['min']:.3f} {cell['mean']:.3f} {cell['max']:.3f} {cell['delay']}")

    for run in runs:
        leaves = defaultdict(list)
        for sink in run["sinks"]:
            leaves[tuple(map(tuple, sink["steps"]))].append(sink["arrival"])
        rows = sorted(((max(values), min(values), len(values), path) for path, values in leaves.items()), reverse=True)
        print(f"\nLATEST LEAVES {run['name']}")
        for high, low, number, path in rows[:count]:
            print(f"{high:.3f} {low:.3f} {number:3d} {path_text(path)}")
        print(f"EARLIEST LEAVES {run['name']}")
        for high, low, number, path in sorted(rows, key=lambda row: row[1])[:count]:
            print(f"{low:.3f} {high:.3f} {number:3d} {path_text(path)}")

    if len(runs) != 2:
        return
    first, second = runs
    print(f"\nGATES BY RTL NAME, mean arrival {second['name']} against {first['name']}")
    means = []
    for run in runs:
        groups = defaultdict(list)
        for sink in run["sinks"]:
            gates = [name for level, name in sink["steps"] if level == "gate"]
            groups[re.sub(r"(_copy\d+|_split\d+)+$", "", gates[0]) if gates else "free registers"].append(sink["arrival"])
        means.append({name: sum(values) / len(values) for name, values in groups.items()})
    moves = sorted((means[1][name] - means[0][name], name) for name in means[0] if name in means[1])
    for move, name in moves[:count] + moves[-count:]:
        print(f"{move:+.3f} {name} ({means[0][name]:.3f}, {means[1][name]:.3f})")
    before = {sink["pin"]: sink["arrival"] for sink in first["sinks"]}
    changes = sorted(sink["arrival"] - before[sink["pin"]] for sink in second["sinks"] if sink["pin"] in before)
    if not changes:
        raise InputError("the two runs share no register")
    print(f"\nREGISTERS {len(changes)}, arrival {second['name']} less {first['name']}: "
          f"5% {quantile(changes, 0.05):+.3f}, median {quantile(changes, 0.5):+.3f}, 95% {quantile(changes, 0.95):+.3f}, "
          f"{changes[0]:+.3f} to {changes[-1]:+.3f} ns")


def main():
    parser = argparse.ArgumentParser(description="Clock arrivals of layouts by subtree, against their balance")
    parser.add_argument("--run", nargs=4, action="append", required=True, metavar=("NAME", "SINKS", "CELLS", "LOG"),
                        help="sinks and cells of scripts/clock_sinks.tcl and the global-route log")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--window", type=float, required=True, help="ns, the global-route balance's window")
    parser.add_argument("--derate", type=float, required=True, help="the SDC's late derate on clock cells and nets")
    parser.add_argument("--count", type=int, default=6)
    args = parser.parse_args()
    runs = [read_run(name, sinks, cells, log, args.clock) for name, sinks, cells, log in args.run]
    report(runs, args.window, args.derate, args.count)


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"clock_compare: {error}", file=sys.stderr)
        sys.exit(1)
