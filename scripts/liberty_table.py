#!/usr/bin/env python3
"""Print a model-against-block table of doc/integration.rst from compare.tsv."""

import argparse
import csv
import sys


def label(corner):
    # shift_ss_100C_1v60 and ss_100C_1v60 are both headed "ss"
    return next((part for part in corner.split("_") if part in ("ss", "tt", "ff")), corner)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("compare", help="build/views/compare/compare.tsv")
    parser.add_argument("--corners", nargs="+", required=True, help="names as in the corner column")
    parser.add_argument("--ports", nargs="+", required=True, help="ports as in the port column")
    args = parser.parse_args()
    rows = {}
    with open(args.compare, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[(row["corner"], row["port"], row["clock"], row["check"])] = row

    widths = " ".join(["16", "8"] + ["8"] * (3 * len(args.corners)))
    print(f".. list-table::\n   :header-rows: 1\n   :widths: {widths}\n")
    print("   * - Port\n     - Check")
    for corner in args.corners:
        for column in ("model", "block", "diff."):
            print(f"     - {label(corner)} {column}")
    for port in args.ports:
        checks = [(clock, check) for (corner, name, clock, check) in rows if corner == args.corners[0] and name == port]
        if not checks:
            sys.exit(f"{args.compare} has no figures for {port} at {args.corners[0]}")
        # A port timed against more than one clock names the clock.
        clocks = {clock for clock, _ in checks}
        for clock, check in checks:
            cells = []
            for corner in args.corners:
                row = rows.get((corner, port, clock, check))
                if row is None:
                    sys.exit(f"{args.compare} has no {check} of {port} against {clock} at {corner}")
                cells += [f"{float(row[key]):.3f}" for key in ("model", "signoff", "difference")]
            shown = f"{check} ({clock})" if len(clocks) > 1 else check
            print(f"   * - ``{port}``\n     - {shown}")
            for cell in cells:
                print(f"     - {cell}")


if __name__ == "__main__":
    main()
