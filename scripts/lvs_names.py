#!/usr/bin/env python3
"""Rename the escaped identifiers of a Verilog netlist to plain ones for LVS."""

import argparse
import re
import sys

ESCAPED = re.compile(r"\\(\S+)")
PLAIN = re.compile(r"(?<![\\\w$])[A-Za-z_][\w$]*")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--map", help="tab-separated list of old and new names")
    parser.add_argument("--miswire", nargs=3, metavar=("CELL", "PIN", "PIN"),
                        help="swap the nets of two pins of the first instance of CELL, for the bad case")
    args = parser.parse_args()
    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"lvs_names: cannot read {args.netlist}: {error.strerror}")

    # Every escaped name gets a plain name that no other name of the file
    # has, so the comparison does not rest on how the reader takes the dots
    # and brackets inside escaped names.
    taken = set(PLAIN.findall(ESCAPED.sub(" ", text)))
    renamed = {}
    for name in ESCAPED.findall(text):
        if name in renamed:
            continue
        base = re.sub(r"\W", "_", name)
        if base[0].isdigit():
            base = "n_" + base
        candidate = base
        count = 0
        while candidate in taken:
            count += 1
            candidate = f"{base}_{count}"
        taken.add(candidate)
        renamed[name] = candidate

    result = ESCAPED.sub(lambda match: renamed[match.group(1)], text)
    if "\\" in result:
        sys.exit("lvs_names: an escaped name is left")

    if args.miswire:
        cell, first, second = args.miswire
        # The first instance whose two pins are on different nets: a
        # synchroniser's second stage has its scan input on its first
        # stage's output, as its data input is, and a swap there changes
        # nothing.
        for instance in re.finditer(rf"^\s*{re.escape(cell)}\s+\w+\s*\((.*?)\);", result, re.MULTILINE | re.DOTALL):
            body = instance.group(1)
            nets = {pin: re.search(rf"\.{pin}\(([^)]*)\)", body) for pin in (first, second)}
            if None in nets.values():
                sys.exit(f"lvs_names: {cell} has no pin {first} or {second}")
            if nets[first].group(1).strip() != nets[second].group(1).strip():
                break
        else:
            sys.exit(f"lvs_names: no instance of {cell} with {first} and {second} on different nets")
        swapped = re.sub(rf"\.({first}|{second})\(([^)]*)\)",
                         lambda match: f".{match.group(1)}({nets[second if match.group(1) == first else first].group(1)})",
                         body)
        result = result[:instance.start(1)] + swapped + result[instance.end(1):]
        print(f"lvs_names: {first} ({nets[first].group(1).strip()}) and {second} ({nets[second].group(1).strip()})"
              f" swapped on {instance.group(0).split('(')[0].split()[-1]}")

    with open(args.out, "w") as handle:
        handle.write(result)
    if args.map:
        with open(args.map, "w") as handle:
            handle.writelines(f"{old}\t{new}\n" for old, new in renamed.items())
    print(f"lvs_names: {len(renamed)} escaped names renamed in {args.out}")


if __name__ == "__main__":
    main()
