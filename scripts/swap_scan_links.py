#!/usr/bin/env python3
import re
import sys

netlist, report, output = sys.argv[1:4]

first = {}
for line in open(report):
    words = line.split()
    if len(words) >= 8 and words[0] == "chain" and words[2] == "length":
        first[int(words[1])] = words[words.index("first") + 1].replace("\\", "")

text = open(netlist).read()
pins = []
for chain in (0, 1):
    name = re.escape("\\" + first[chain] + " ")
    match = re.search(name + r"\s*\((?:[^;]*?)\.SCD\(([^)]*)\)", text)
    if not match:
        sys.exit(f"first flop of chain {chain} not found: {first[chain]}")
    pins.append((match.start(1), match.end(1), match.group(1)))

# The first flops of chains 0 and 1 take each other's scan input
(start0, end0, net0), (start1, end1, net1) = sorted(pins)
text = text[:start0] + net1 + text[end0:start1] + net0 + text[end1:]
open(output, "w").write(text)
print(f"scan inputs {net0.strip()} and {net1.strip()} swapped")
