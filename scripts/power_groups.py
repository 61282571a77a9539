#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock network", "registers", "combinational logic", "repair and hold buffers", "SRAMs", "physical cells"]

# REPAIR PREFIXES
# Instance names that the layout steps give to the cells they add. Tie cells
# are named after their load and are found by function instead, and the
# antenna diodes (ANTENNA_) count as physical cells.
REPAIR_PREFIXES = [
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("scan_mode_port", "port buffers"),
    ("rebuffer", "timing repair"),
    ("split", "timing repair"),
    ("clone", "timing repair"),
    ("load_slew", "design rule repair"),
    ("max_cap", "design rule repair"),
    ("max_length", "design rule repair"),
    ("fanout", "design rule repair"),
    ("hold", "hold repair"),
    ("antbuf", "antenna repair"),
    ("antload", "antenna repair"),
]
REPAIR_PATTERN = re.compile(r"^(%s)\d" % "|".join(prefix for prefix, _ in REPAIR_PREFIXES))
REPAIR_STEP = dict(REPAIR_PREFIXES)

# Logic that timing repair rebuilds, and the reset trees that placement
# builds, stay with the combinational logic but are shown apart.
LOGIC_PREFIXES = [("remap", "rebuilt by timing repair"), ("reset_tree", "reset trees")]


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LIBERTY
def read_liberty(path, cells):
    stack = []
    cell = None
    pin = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("/*") or text.startswith("*"):
                continue
            group = re.match(r'(\w+)\s*\(([^)]*)\)\s*\{', text)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"pins": {}, "sequential": False, "gate": False, "memory": False})
                elif kind == "pin" and cell is not None and stack[-2] in ("cell", "bus"):
                    pin = cell["pins"].setdefault(name, {"direction": "", "clock": False, "function": None})
                elif kind in ("ff", "latch", "statetable") and cell is not None and len(stack) == 3:
                    cell["sequential"] = True
                elif kind == "memory" and cell is not None:
                    cell["memory"] = True
                if text.endswith("}"):
                    stack.pop()
                continue
            if text.startswith("}"):
                if stack:
                    closed = stack.pop()
                    if closed == "pin":
                        pin = None
                    elif closed == "cell" and len(stack) == 1:
                        cell = None
                continue
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;', text)
            if not attribute or cell is None:
                continue
            key, value = attribute.groups()
            if pin is not None and stack and stack[-1] == "pin":
                if key == "direction":
                    pin["direction"] = value
                elif key == "clock":
                    pin["clock"] = value == "true"
                elif key == "function":
                    pin["function"] = value.replace(" ", "")
            elif key == "clock_gating_integrated_cell" and stack[-1] == "cell":
                cell["gate"] = True


# Taps and fill have no Liberty, so their LEF class places them.
def read_lef_classes(path, cells):
    macro = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 3 and words[0] == "CLASS" and words[1] == "CORE":
                if words[2] in ("WELLTAP", "SPACER", "ANTENNACELL") and macro not in cells:
                    cells[macro] = {"pins": {}, "sequential": False, "gate": False, "memory": False}
                macro = None


def cell_kind(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if cell["memory"]:
        return "sram"
    if cell["gate"]:
        return "clock gate"
    if cell["sequential"]:
        return "register"
    if not outputs:
        return "physical"
    if not inputs and all(pin["function"] in ("0", "1") for pin in outputs):
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        function = outputs[0]["function"]
        if function == inputs[0] or function == "(%s)" % inputs[0]:
            return "buffer"
        if function in ("!%s" % inputs[0], "(!%s)" % inputs[0], "%s'" % inputs[0]):
            return "inverter"
    return "logic"


# DEF
def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END "):
                section = None
                statement = []
                continue
            if text.startswith("- "):
                statement = [text]
            elif statement:
                statement.append(text)
            if not statement or not text.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if section == "components":
                components[unescape(words[1])] = words[2]
                continue
            name = unescape(words[1])
            pins = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                pins.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            nets[name] = pins
    if not components or not nets:
        raise InputError(f"{path}: no COMPONENTS or NETS section")
    return components, nets


# CLOCK NETWORK
# From each clock port, through buffers, inverters and clock gates, to the
# clock pins of registers, latches and SRAMs.
def trace_clocks(ports, components, nets, cells):
    pin_nets = defaultdict(list)
    port_nets = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_nets[pin] = net
            else:
                pin_nets[(inst, pin)].append(net)
    network = set()
    sinks = defaultdict(int)
    others = defaultdict(int)
    for port in ports:
        if port not in port_nets:
            raise InputError(f"clock port {port} has no net in the DEF")
        pending = [port_nets[port]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in nets[net]:
                if inst == "PIN":
                    continue
                cell = cells[components[inst]]
                kind = cell_kind(cell)
                if pin in cell["pins"] and cell["pins"][pin]["direction"] == "output":
                    continue
                if kind in ("buffer", "inverter") or (kind == "clock gate" and cell["pins"][pin]["clock"]):
                    network.add(inst)
                    for name, info in cell["pins"].items():
                        if info["direction"] == "output":
                            pending.extend(pin_nets.get((inst, name), []))
                elif kind in ("register", "sram") and cell["pins"][pin]["clock"]:
                    sinks[kind] += 1
                else:
                    others[f"{kind} {components[inst]}/{pin}"] += 1
    return network, sinks, others


# POWER TABLE
def read_table(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path}: missing column(s) {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            try:
                values = [float(fields[position]) for position in index[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power figure is not a number")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: a power figure is not finite")
            internal, switching, leakage, total = values
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise InputError(f"{path}:{number}: internal, switching and leakage add up to "
                                 f"{internal + switching + leakage:.6g} W, not the total {total:.6g} W")
            rows.append((fields[index[0]], fields[index[1]], total))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off power table by group")
    parser.add_argument("table", help="instances.tsv of a sign-off power run")
    parser.add_argument("def_file", metavar="def", help="routed DEF of the same layout")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and SRAMs")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the cells without Liberty")
    parser.add_argument("--clock", action="append", default=None, help="clock port (default clk and s_axi_aclk)")
    args = parser.parse_args()
    ports = args.clock or ["clk", "s_axi_aclk"]

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    for path in args.lef:
        read_lef_classes(path, cells)
    rows = read_table(args.table)
    components, nets = read_def(args.def_file)

    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        raise InputError(f"{args.table}: an instance is listed more than once")
    missing = [name for name in names if name not in components]
    if missing:
        raise InputError(f"{len(missing)} instance(s) of the table are not in the DEF, such as {missing[0]}")
    unlisted = set(components) - set(names)
    if unlisted:
        raise InputError(f"{len(unlisted)} instance(s) of the DEF are not in the table, such as {sorted(unlisted)[0]}")
    unknown = sorted({cell for cell in components.values() if cell not in cells})
    if unknown:
        raise InputError(f"no Liberty for {', '.join(unknown[:5])}")

    network, sinks, others = trace_clocks(ports, components, nets, cells)

    power = defaultdict(float)
    count = defaultdict(int)
    for name, cell_name, total in rows:
        if cell_name != components[name]:
            raise InputError(f"{name} is {cell_name} in the table and {components[name]} in the DEF")
        kind = cell_kind(cells[cell_name])
        repair = REPAIR_PATTERN.match(name)
        logic = next((label for prefix, label in LOGIC_PREFIXES if re.match(prefix + r"\d", name)), None)
        if kind == "sram":
            group, part = "SRAMs", None
        elif name in network:
            group, part = "clock network", kind
        elif kind == "physical":
            group, part = "physical cells", cell_name.split("__")[-1].rstrip("_0123456789")
        elif kind == "tie":
            group, part = "repair and hold buffers", "tie cells"
        elif repair and kind in ("buffer", "inverter", "logic"):
            group, part = "repair and hold buffers", REPAIR_STEP[repair.group(1)]
        elif kind in ("register", "clock gate"):
            group, part = "registers", None
        else:
            group, part = "combinational logic", logic or "synthesized"
        power[group] += total
        count[group] += 1
        if part:
            power[(group, part)] += total
            count[(group, part)] += 1

    table_sum = math.fsum(row[2] for row in rows)
    group_sum = math.fsum(power[group] for group in GROUPS)
    print(f"{'group':34} {'instances':>9} {'mW':>9} {'share':>7}")
    for group in GROUPS:
        share = 100.0 * power[group] / table_sum if table_sum else 0.0
        print(f"{group:34} {count[group]:9d} {1e3 * power[group]:9.3f} {share:6.1f}%")
        parts = sorted(key[1] for key in power if isinstance(key, tuple) and key[0] == group)
        for part in parts:
            print(f"  {part:32} {count[(group, part)]:9d} {1e3 * power[(group, part)]:9.3f}")
    print(f"{'total':34} {sum(count[group] for group in GROUPS):9d} {1e3 * group_sum:9.3f}")
    print(f"{'table sum':34} {len(rows):9d} {1e3 * table_sum:9.3f}")
    print("clock sinks: " + ", ".join(f"{number} {kind} clock pins" for kind, number in sorted(sinks.items())))
    for load, number in sorted(others.items()):
        print(f"clock net also drives {number} {load}")
    if not math.isclose(group_sum, table_sum, rel_tol=1e-9, abs_tol=1e-15) or sum(count.get(group, 0) for group in GROUPS) != len(rows):
        raise InputError(f"groups add up to {1e3 * group_sum:.6f} mW, the table to {1e3 * table_sum:.6f} mW")
    if not network or not sinks:
        raise InputError("no clock network traced from " + ", ".join(ports))


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        sys.exit(1)
