#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

FILL = re.compile(r"__(fill|decap|tapvpwrvgnd)_\d+$")
DIODE = re.compile(r"__diode_\d+$")


# DEF READING
def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, flags=re.S | re.M)
    if not match:
        sys.exit(f"eco_report: no {name} section")
    return [statement.strip() for statement in re.split(r";\s*\n", match.group(1)) if statement.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    cells = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        cells[words[1]] = words[2]
    nets = {}
    for statement in section(text, "NETS"):
        name = statement.split()[1]
        head, _, wiring = statement.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])))
        nets[name] = (pins, " ".join(wiring.split()))
    return cells, nets


def read_slacks(path):
    slacks = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3:
            slacks[(words[0], words[1])] = float(words[2])
    if not slacks:
        sys.exit(f"eco_report: no slacks in {path}")
    return slacks


def register_key(name):
    return name.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--release-slacks", required=True)
    parser.add_argument("--eco-slacks", required=True)
    parser.add_argument("--max-cells", type=int, required=True, help="cells added, removed or resized")
    parser.add_argument("--max-moved-nets", type=int, required=True, help="nets rerouted without a pin change")
    parser.add_argument("--max-setup-loss", type=float, required=True, help="ns")
    parser.add_argument("--max-hold-loss", type=float, required=True, help="ns")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    release_cells, release_nets = read_def(arguments.release_def)
    eco_cells, eco_nets = read_def(arguments.eco_def)
    release_slacks = read_slacks(arguments.release_slacks)
    eco_slacks = read_slacks(arguments.eco_slacks)

    # CELLS
    # Fill and taps are left out, since fill is placed again around every
    # change. A register that the ECO built anew under its new name pairs
    # with the old one by the name before the suffix.
    logic_release = {name: master for name, master in release_cells.items() if not FILL.search(master)}
    logic_eco = {name: master for name, master in eco_cells.items() if not FILL.search(master)}
    added = sorted(set(logic_eco) - set(logic_release))
    removed = sorted(set(logic_release) - set(logic_eco))
    resized = sorted(name for name in set(logic_eco) & set(logic_release) if logic_eco[name] != logic_release[name])
    removed_keys = {register_key(name): name for name in removed if "$" in name}
    replaced = [(removed_keys[register_key(name)], name) for name in added if "$" in name and register_key(name) in removed_keys]
    for old_name, new_name in replaced:
        added.remove(new_name)
        removed.remove(old_name)
    diodes = [name for name in added if DIODE.search(logic_eco[name])]
    changed_cells = len(added) + len(removed) + len(resized) + len(replaced)

    # ROUTING
    # A net whose pins changed belongs to the patch. One with the same pins
    # and other wiring was moved by the router.
    patch_nets = sorted(name for name in set(eco_nets) | set(release_nets)
                        if name not in release_nets or name not in eco_nets or eco_nets[name][0] != release_nets[name][0])
    moved_nets = sorted(name for name in set(eco_nets) & set(release_nets)
                        if eco_nets[name][0] == release_nets[name][0] and eco_nets[name][1] != release_nets[name][1])

    # TIMING
    failures = []
    rows = []
    for key in sorted(release_slacks):
        if key not in eco_slacks:
            failures.append(f"no ECO slack for {key[0]} {key[1]}")
            continue
        loss = release_slacks[key] - eco_slacks[key]
        limit = arguments.max_setup_loss if key[1] == "setup" else arguments.max_hold_loss
        rows.append((key[0], key[1], release_slacks[key], eco_slacks[key], loss, limit))
        if loss > limit:
            failures.append(f"{key[1]} slack at {key[0]} lost {loss:.3f} ns, more than {limit:.3f} ns")

    if changed_cells > arguments.max_cells:
        failures.append(f"{changed_cells} cells changed, more than {arguments.max_cells}")
    if len(moved_nets) > arguments.max_moved_nets:
        failures.append(f"{len(moved_nets)} nets moved by the router, more than {arguments.max_moved_nets}")

    lines = [
        "cells",
        f"  added      {len(added)} ({len(diodes)} antenna diodes)",
        f"  removed    {len(removed)}",
        f"  replaced   {len(replaced)}",
        f"  resized    {len(resized)}",
        f"  total      {changed_cells} (ceiling {arguments.max_cells})",
        "",
        "routing",
        f"  nets of the patch        {len(patch_nets)}",
        f"  nets moved by the router {len(moved_nets)} (ceiling {arguments.max_moved_nets})",
        "",
        "timing (ns)         release      eco     loss  ceiling",
    ]
    for scene, kind, before, after, loss, limit in rows:
        lines.append(f"  {scene:14s} {kind:5s} {before:8.3f} {after:8.3f} {loss:8.3f} {limit:8.3f}")
    lines.append("")
    lines.append("added cells by master")
    for master, count in sorted(Counter(logic_eco[name] for name in added).items()):
        lines.append(f"  {count:5d} {master}")
    lines.append("")
    lines += [f"replaced {old} -> {new} ({logic_eco[new]})" for old, new in replaced]
    lines += [f"removed {name} ({logic_release[name]})" for name in removed]
    lines += [f"resized {name} {logic_release[name]} -> {logic_eco[name]}" for name in resized]
    lines += [f"patch net {name}" for name in patch_nets]
    lines += [f"moved net {name}" for name in moved_nets]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("added cells by master")]))
    for failure in failures:
        print("FAIL:", failure)
    if failures:
        sys.exit(1)
    print(f"ECO report passed, details in {arguments.output}")


if __name__ == "__main__":
    main()
