#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl")
    parser.add_argument("output")
    parser.add_argument("unit")
    parser.add_argument("gate")
    parser.add_argument("enable")
    args = parser.parse_args()

    output = Path(args.output)
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(args.rtl, output)

    path = output / f"{args.unit}.sv"
    lines = path.read_text().splitlines(keepends=True)
    start = [number for number, line in enumerate(lines)
             if re.match(rf"\s*clock_gate\s+{re.escape(args.gate)}\s*\(", line)]
    if len(start) != 1:
        sys.exit(f"gate mutant: {args.gate} found {len(start)} times in {path}")

    for number in range(start[0], len(lines)):
        match = re.match(r"(\s*\.enable\s*\()(.*)(\),?\s*)$", lines[number])
        if match:
            break
        if lines[number].strip() == ");":
            sys.exit(f"gate mutant: {args.gate} has no enable pin")
    else:
        sys.exit(f"gate mutant: {args.gate} has no enable pin")

    before = match.group(2).strip()
    if before == args.enable:
        sys.exit(f"gate mutant: {args.gate} already has the enable {before}")
    lines[number] = match.group(1) + args.enable + match.group(3)
    path.write_text("".join(lines))
    print(f"{args.unit}.sv:{number + 1} {args.gate} enable {before} -> {args.enable}")


if __name__ == "__main__":
    main()
