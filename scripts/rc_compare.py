#!/usr/bin/env python3
"""Compare the RC table's fit on two runs net by net.

Each run is given by the per-net listing of make rc_check (net, estimate,
extraction and routed length of every net over the length bar) and by the
net boxes of make rc_compare (scripts/net_boxes.tcl). The report gives the
share of nets whose estimate is within the tolerance, and the median of
estimate over extraction, by kind of net, by pins and by zone of the die,
for each run; then, for the nets of one name in both runs, how many left
the band and how many came into it, and the change of the in-band count by
zone. The zones are the macro rows, found from the macros' boxes, and the
bands of the die below, between and above them; a net belongs to the zone
of its pin box's centre.
"""

import argparse
import re
import statistics
import sys


def fail(message):
    print(f"RC COMPARE FAIL: {message}")
    sys.exit(1)


def read_listing(path):
    nets = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["net", "estimate_ff", "extracted_ff", "length_um"]:
                fail(f"{path} does not begin with the columns of rc_check --list")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "endpoint":
                    break
                if len(fields) != 4:
                    fail(f"{path} line {number} is not a net line: {line.strip()[:80]}")
                try:
                    nets[fields[0]] = (float(fields[1]), float(fields[2]), float(fields[3]))
                except ValueError:
                    fail(f"{path} line {number} has a value that is not a number")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not nets:
        fail(f"{path} lists no nets")
    return nets


def read_boxes(path):
    core, macros, nets = None, [], {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7 or fields[0] not in ("core", "macro", "net"):
                    fail(f"{path} line {number} is not a box line: {line.strip()[:80]}")
                try:
                    box = tuple(float(value) for value in fields[2:6])
                    pins = int(fields[6])
                except ValueError:
                    fail(f"{path} line {number} has a value that is not a number")
                if fields[0] == "core":
                    core = box
                elif fields[0] == "macro":
                    macros.append(box)
                else:
                    nets[fields[1]] = (box, pins)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if core is None or not macros or not nets:
        fail(f"{path} lacks the core, the macros or the nets")
    return core, macros, nets


def macro_rows(macros):
    """Macros whose vertical extents overlap form one row."""
    rows = []
    for _, low, _, high in sorted(macros, key=lambda box: box[1]):
        if rows and low < rows[-1][1]:
            rows[-1][1] = max(rows[-1][1], high)
        else:
            rows.append([low, high])
    return rows


def zone_names(rows):
    names = [f"below row 1 (y < {rows[0][0]:.0f})"]
    for index, (low, high) in enumerate(rows, 1):
        names.append(f"row {index} ({low:.0f} to {high:.0f})")
        if index < len(rows):
            names.append(f"between rows {index} and {index + 1}")
    names.append(f"above row {len(rows)} (y > {rows[-1][1]:.0f})")
    return names


def zone_of(box, rows, names):
    centre = (box[1] + box[3]) / 2
    for index, (low, high) in enumerate(rows):
        if centre < low:
            return names[2 * index]
        if centre <= high:
            return names[2 * index + 1]
    return names[-1]


def kind_of(name, pins):
    if name.startswith("clock_"):
        return "clock nets"
    if pins <= 2:
        return "2 pins"
    if pins <= 5:
        return "3 to 5 pins"
    return "6 pins or more"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--run", nargs=3, action="append", metavar=("NAME", "LISTING", "BOXES"), required=True,
                        help="a run's name, its rc_check listing and its net boxes; give two")
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--missing", type=float, default=0.01, help="share of listed nets that may lack a box")
    args = parser.parse_args()
    if len(args.run) != 2:
        fail("give --run twice")

    runs = []
    for name, listing_path, boxes_path in args.run:
        listing = read_listing(listing_path)
        core, macros, boxes = read_boxes(boxes_path)
        missing = [net for net in listing if net not in boxes and net.replace("\\", "") not in boxes]
        if len(missing) > args.missing * len(listing):
            fail(f"{len(missing)} of {len(listing)} nets of {listing_path} have no box in {boxes_path}, "
                 f"first {missing[0]}; are they of one run?")
        rows = macro_rows(macros)
        names = zone_names(rows)
        nets = {}
        for net, (estimate, extracted, length) in listing.items():
            entry = boxes.get(net, boxes.get(net.replace("\\", "")))
            if entry is None:
                continue
            box, pins = entry
            nets[net] = {"ratio": estimate / extracted, "zone": zone_of(box, rows, names),
                         "kind": kind_of(net, pins)}
        runs.append((name, nets, names))
    if runs[0][2] != runs[1][2]:
        fail(f"the runs' macro rows differ: {runs[0][2]} and {runs[1][2]}")
    zones = runs[0][2]

    def inside(entry):
        return abs(entry["ratio"] - 1) <= args.tolerance

    def line(label, groups):
        cells = []
        for group in groups:
            if group:
                share = 100 * sum(inside(entry) for entry in group) / len(group)
                median = statistics.median(entry["ratio"] for entry in group)
                cells.append(f"{len(group):5d} {share:5.1f}% {median:5.3f}")
            else:
                cells.append(f"{0:5d}    -      -")
        print(f"  {label:34s}" + "   ".join(cells))

    # EACH RUN
    print(f"nets within {100 * args.tolerance:g}% of extraction: count, share and median estimate / extraction")
    print(f"  {'':34s}" + "   ".join(f"{name:>20s}" for name, _, _ in runs))
    line("all", [list(nets.values()) for _, nets, _ in runs])
    for kind in ("clock nets", "2 pins", "3 to 5 pins", "6 pins or more"):
        line(kind, [[entry for entry in nets.values() if entry["kind"] == kind] for _, nets, _ in runs])
    for zone in zones:
        line(zone, [[entry for entry in nets.values() if entry["zone"] == zone] for _, nets, _ in runs])

    # NET BY NET
    (first, nets_a, _), (second, nets_b, _) = runs
    common = [net for net in nets_a if net in nets_b]
    print(f"nets of one name in both runs: {len(common)} "
          f"(only in {first}: {len(nets_a) - len(common)}, only in {second}: {len(nets_b) - len(common)})")
    print(f"  {'zone':34s}{'left the band':>14s}{'came into it':>14s}{'in-band count ' + second + ' - ' + first:>30s}")
    for zone in zones + ["all"]:
        def chosen(nets, net):
            return zone == "all" or nets[net]["zone"] == zone
        left = sum(1 for net in common if chosen(nets_a, net) and inside(nets_a[net]) and not inside(nets_b[net]))
        came = sum(1 for net in common if chosen(nets_a, net) and not inside(nets_a[net]) and inside(nets_b[net]))
        count_a = sum(1 for net in nets_a if chosen(nets_a, net) and inside(nets_a[net]))
        count_b = sum(1 for net in nets_b if chosen(nets_b, net) and inside(nets_b[net]))
        print(f"  {zone:34s}{left:14d}{came:14d}{count_b - count_a:+30d}")


if __name__ == "__main__":
    main()
