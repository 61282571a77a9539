#!/usr/bin/env python3

import argparse
import csv
import re
import sys

STAGES = ["place", "cts", "groute", "droute"]


def fail(message):
    print(f"MARGIN CHECK FAIL: {message}")
    sys.exit(1)


def read_slacks(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            if next(reader, None) != ["endpoint", "slack_ns"]:
                fail(f"{path} is not an endpoint dump")
            slacks = {row[0]: float(row[1]) for row in reader if len(row) == 2}
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        fail(f"{path}: {error}")
    if not slacks:
        fail(f"{path} lists no endpoints")
    return slacks


def read_margins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    margins = {}
    for stage in STAGES:
        match = re.search(rf"^\s*set\s+setup_margin_{stage}\s+([-0-9.eE]+)", text, re.MULTILINE)
        if not match:
            fail(f"{path} sets no setup_margin_{stage}")
        margins[stage] = float(match.group(1))
    for stage, name in (("hold", "hold_margin"), ("hold_eco", "hold_margin_eco")):
        match = re.search(rf"^\s*set\s+{name}\s+([-0-9.eE]+)", text, re.MULTILINE)
        if not match:
            fail(f"{path} sets no {name}")
        margins[stage] = float(match.group(1))
    return margins


def read_uncertainty(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    uncertainty = {}
    for check in ("setup", "hold"):
        match = re.search(rf"^\s*set_clock_uncertainty\s+-{check}\s+([0-9.eE]+)", text, re.MULTILINE)
        if not match:
            fail(f"{path} sets no {check} uncertainty")
        uncertainty[check] = float(match.group(1))
    return uncertainty


def main():
    parser = argparse.ArgumentParser(description=(
        "Hold each stage's setup margin in flow/block.tcl against the slack that the "
        "stage's worst endpoints lose by sign-off timing of the routed database."))
    parser.add_argument("--settings", default="flow/block.tcl")
    parser.add_argument("--signoff", required=True, help="endpoint dump of the routed database, extracted")
    parser.add_argument("--endpoints", type=int, default=200)
    parser.add_argument("--margin", action="append", default=[], metavar="STAGE=NS",
                        help="use this margin in place of the settings' one")
    for stage in STAGES:
        parser.add_argument(f"--{stage}", required=True, metavar="FILE", help=f"endpoint dump at {stage}")
    parser.add_argument("--hold-groute", required=True, metavar="FILE",
                        help="fast-corner hold endpoint dump at global route")
    parser.add_argument("--hold-eco", required=True, metavar="FILE",
                        help="fast-corner hold endpoint dump of the layout that the ECO repairs, extracted")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="SDC whose clock uncertainty the stages add to")
    parser.add_argument("--hold-signoff", required=True, metavar="FILE",
                        help="fast-corner hold endpoint dump of the routed database, extracted")
    args = parser.parse_args()

    margins = read_margins(args.settings)
    for item in args.margin:
        stage, _, value = item.partition("=")
        if stage not in margins:
            fail(f"no stage {stage}")
        margins[stage] = float(value)
    setup_signoff = read_slacks(args.signoff)
    hold_signoff = read_slacks(args.hold_signoff)
    rows = [(stage, getattr(args, stage), setup_signoff) for stage in STAGES]
    rows.append(("hold", args.hold_groute, hold_signoff))
    rows.append(("hold_eco", args.hold_eco, hold_signoff))
    uncertainty = read_uncertainty(args.sdc)

    # Loss is the stage's slack less sign-off's at the same endpoint; the
    # margin must cover the largest loss among the stage's worst endpoints.
    # The uncertainty column is what the stage times with, the SDC's own
    # uncertainty and the stage's margin.
    print(f"{'stage':8s} {'margin':>7s} {'uncert':>7s} {'largest':>8s} {'mean':>7s} {'95th':>7s} {'over':>5s}  worst endpoint")
    failures = []
    for stage, path, signoff in rows:
        slacks = read_slacks(path)
        worst = sorted(slacks, key=slacks.get)[: args.endpoints]
        absent = [pin for pin in worst if pin not in signoff]
        if absent:
            fail(f"{len(absent)} of the {len(worst)} worst endpoints of {path} are not timed at sign-off, first {absent[0]}")
        losses = sorted((slacks[pin] - signoff[pin], pin) for pin in worst)
        largest, largest_pin = losses[-1]
        mean = sum(loss for loss, _ in losses) / len(losses)
        high = losses[min(len(losses) - 1, int(0.95 * len(losses)))][0]
        over = sum(1 for loss, _ in losses if loss > margins[stage])
        timed = uncertainty["hold" if stage.startswith("hold") else "setup"] + margins[stage]
        print(f"{stage:8s} {margins[stage]:7.3f} {timed:7.3f} {largest:8.3f} {mean:7.3f} {high:7.3f} {over:5d}  {largest_pin}")
        if over:
            failures.append(f"{stage} margin {margins[stage]:.3f} ns is short of {over} losses, largest {largest:.3f} ns")
    if failures:
        print("MARGIN CHECK FAIL: " + "; ".join(failures))
        sys.exit(1)
    print("MARGIN CHECK PASS")


if __name__ == "__main__":
    main()
