#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

from power_groups import InputError, cell_kind, read_def, read_lef_classes, read_liberty, read_table

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


# ACTIVITY
# Each pin of the sign-off power run gets transitions per second and the
# fraction of time it is high, from the workload on the final netlist.
def read_activity(path):
    activity = {}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            text = line.strip()
            if not text.startswith("set \"::so::activity("):
                continue
            match = ACTIVITY_LINE.match(text)
            if not match:
                raise InputError(f"{path}:{number}: unparsed activity line")
            name = match.group(1).replace("\\", "")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{path}:{number}: activity of {name} is not a number")
            if not math.isfinite(rate) or rate < 0 or not 0.0 <= duty <= 1.0:
                raise InputError(f"{path}:{number}: activity of {name} is out of range")
            activity[name] = (rate, duty)
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


# GROUP NAMES
# Bit and array indices of the register name are dropped, and the indices of
# generate blocks (g_...) are folded, so one group is one RTL register.
def group_name(instance):
    name = instance.split("$")[0]
    parts = name.split(".")
    parts[-1] = re.sub(r"\[\d+\]", "", parts[-1])
    folded = [re.sub(r"^(g_\w+)\[\d+\]$", r"\1[*]", part) for part in parts[:-1]]
    return ".".join(folded + [parts[-1]])


def gate_origin(instance):
    if instance.startswith("clockgate$"):
        return "inferred"
    if ".u_cell" in instance or instance.startswith("u_cell"):
        return "rtl"
    return "other"


# CLOCK PATHS
# Each register's clock pin is followed back to its leaf driver and to the
# first clock gate above it.
def clock_paths(components, nets, cells, registers):
    drivers = {}
    loads = defaultdict(int)
    pin_net = {}
    port_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_of[net] = pin
                continue
            pin_net[(inst, pin)] = net
            info = cells[components[inst]]["pins"].get(pin)
            if info and info["direction"] == "output":
                drivers[net] = inst
            else:
                loads[net] += 1

    def input_of(inst):
        cell = cells[components[inst]]
        kind = cell_kind(cell)
        for name, info in cell["pins"].items():
            if info["direction"] != "input":
                continue
            if kind == "clock gate" and not info["clock"]:
                continue
            return pin_net.get((inst, name))
        return None

    paths = {}
    for inst in registers:
        cell = cells[components[inst]]
        clock_pin = next((name for name, info in cell["pins"].items() if info["clock"]), None)
        net = pin_net.get((inst, clock_pin)) if clock_pin else None
        if net is None:
            raise InputError(f"register {inst} has no clock net")
        leaf = drivers.get(net)
        leaf_loads = loads[net]
        gate = None
        seen = set()
        while net is not None and net in drivers and net not in seen:
            seen.add(net)
            driver = drivers[net]
            kind = cell_kind(cells[components[driver]])
            if kind == "clock gate" and gate is None:
                gate = driver
            elif kind not in ("buffer", "inverter", "clock gate"):
                break
            net = input_of(driver)
        root = port_of.get(net) if net is not None else None
        paths[inst] = (clock_pin, leaf, leaf_loads, gate, root)
    return paths


# CLOCK PIN POWER
# The internal power of each register cell is fitted over all its instances
# as a share per clock edge plus a share per Q and D transition, with no
# constant term. The clock share is what a closed gate removes.
def fit_clock_power(samples):
    fitted = {}
    for cell, rows in samples.items():
        if len(rows) < 8:
            continue
        matrix = [[0.0] * 3 for _ in range(3)]
        vector = [0.0] * 3
        for x, y in rows:
            for i in range(3):
                vector[i] += x[i] * y
                for j in range(3):
                    matrix[i][j] += x[i] * x[j]
        try:
            solution = solve(matrix, vector)
        except ZeroDivisionError:
            continue
        fitted[cell] = solution
    return fitted


def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[i][:] + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            raise ZeroDivisionError
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def read_enables(path):
    enables = {}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 2:
                raise InputError(f"{path}:{number}: a group and an enable register expected")
            enables[fields[0]] = fields[1]
    return enables


def main():
    parser = argparse.ArgumentParser(description="Register power of a sign-off power run by RTL register group")
    parser.add_argument("table", help="instances.tsv of a sign-off power run")
    parser.add_argument("activity", help="activity.tcl of the same run")
    parser.add_argument("def_file", metavar="def", help="routed DEF of the same layout")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and SRAMs")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the cells without Liberty")
    parser.add_argument("--clock", default="clk", help="clock port whose registers are grouped")
    parser.add_argument("--enables", help="file of group names and the register whose high time is the group's enable")
    parser.add_argument("--top", type=int, default=20, help="groups listed")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    for path in args.lef:
        read_lef_classes(path, cells)
    rows = read_table(args.table)
    activity = read_activity(args.activity)
    components, nets = read_def(args.def_file)
    enables = read_enables(args.enables) if args.enables else {}

    if args.clock not in activity:
        raise InputError(f"the activity has no clock port {args.clock}")
    clock_rate = activity[args.clock][0]
    if clock_rate <= 0:
        raise InputError(f"clock port {args.clock} does not toggle")
    cycles = clock_rate / 2.0

    power = {}
    for name, cell_name, total in rows:
        if name not in components:
            raise InputError(f"{name} of the table is not in the DEF")
        if cell_name != components[name]:
            raise InputError(f"{name} is {cell_name} in the table and {components[name]} in the DEF")
        power[name] = total
    internal = {}
    with open(args.table) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        column = header.index("internal_w")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            internal[fields[0]] = float(fields[column])
    unknown = sorted({cell for cell in components.values() if cell not in cells})
    if unknown:
        raise InputError(f"no Liberty for {', '.join(unknown[:5])}")

    registers = [name for name in power if cell_kind(cells[components[name]]) == "register"]
    if not registers:
        raise InputError("the table holds no register")
    paths = clock_paths(components, nets, cells, registers)

    # Activity of each register's pins, relative to the clock port
    state = {}
    samples = defaultdict(list)
    for name in registers:
        clock_pin = paths[name][0]
        pins = {}
        for pin in (clock_pin, "Q", "D"):
            key = f"{name}.{pin}"
            if key not in activity:
                raise InputError(f"no activity for {key}")
            pins[pin] = activity[key][0] / cycles
        clock = pins[clock_pin] / 2.0
        state[name] = (clock, pins["Q"], pins["D"])
        samples[components[name]].append(((clock, pins["Q"], pins["D"]), internal[name]))
    fitted = fit_clock_power(samples)

    chosen = [name for name in registers if paths[name][4] == args.clock]
    if not chosen:
        raise InputError(f"no register is clocked from {args.clock}")
    groups = defaultdict(list)
    for name in chosen:
        groups[group_name(name)].append(name)
    missing = sorted(set(enables) - set(groups))
    if missing:
        raise InputError(f"enable given for {missing[0]}, which is no register group")

    results = []
    for group, members in groups.items():
        bits = len(members)
        total = math.fsum(power[name] for name in members)
        origins = defaultdict(int)
        clock_share = 0.0
        leaf_share = 0.0
        for name in members:
            clock, q_rate, d_rate = state[name]
            _, leaf, leaf_loads, gate, _ = paths[name]
            origins[gate_origin(gate) if gate else "free"] += 1
            per_edge = fitted.get(components[name], [0.0])[0]
            clock_share += per_edge
            if leaf and leaf != gate and leaf_loads and clock > 0:
                leaf_share += power[leaf] / leaf_loads / clock
        clock = math.fsum(state[name][0] for name in members) / bits
        q_mean = math.fsum(state[name][1] for name in members) / bits
        q_most = max(state[name][1] for name in members)
        if group in enables:
            register = enables[group]
            owner = next((name for name in registers if name == register or name.startswith(register + "$")), None)
            if owner is None:
                raise InputError(f"the enable {register} of {group} is no register")
            needed = activity[f"{owner}.Q"][1]
            basis = "enable"
        else:
            needed = q_most
            basis = "bound"
        closed = max(0.0, clock - needed)
        saving = (clock_share + leaf_share) * closed
        results.append((total, group, bits, dict(origins), clock, q_mean, q_most, needed, basis,
                        clock_share, leaf_share, saving))

    results.sort(key=lambda row: -row[0])
    register_total = math.fsum(power[name] for name in chosen)
    print(f"{'group':58} {'bits':>5} {'mW':>7} {'gated':>14} {'clock':>6} {'q mean':>7} {'q max':>6} "
          f"{'needed':>7} {'save mW':>8}")
    for total, group, bits, origins, clock, q_mean, q_most, needed, basis, _, _, saving in results[:args.top]:
        gated = ", ".join(f"{origin} {count}" for origin, count in sorted(origins.items()))
        print(f"{group:58} {bits:5d} {1e3 * total:7.3f} {gated:>14} {clock:6.3f} {q_mean:7.3f} {q_most:6.3f} "
              f"{needed:6.3f}{basis[0]} {1e3 * saving:8.3f}")
    listed = results[:args.top]
    print(f"{'listed groups':58} {sum(row[2] for row in listed):5d} {1e3 * math.fsum(row[0] for row in listed):7.3f}"
          f" {'':>14} {'':>6} {'':>7} {'':>6} {'':>7} {1e3 * math.fsum(row[11] for row in listed):8.3f}")
    print(f"{'all registers':58} {len(chosen):5d} {1e3 * register_total:7.3f}  in {len(groups)} groups")

    # Units, by the instance that holds each group
    units = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for total, group, bits, origins, *_, saving in results:
        unit = units[group.rsplit(".", 1)[0] if "." in group else "(top)"]
        unit[0] += bits
        unit[1] += total
        unit[2] += origins.get("free", 0)
        unit[3] += saving
    print(f"{'unit':58} {'bits':>5} {'mW':>7} {'free bits':>14} {'save mW':>8}")
    for unit, (bits, total, free, saving) in sorted(units.items(), key=lambda item: -item[1][1])[:args.top // 2]:
        print(f"{unit:58} {bits:5d} {1e3 * total:7.3f} {free:14d} {1e3 * saving:8.3f}")
    for cell, (per_edge, per_q, per_d) in sorted(fitted.items()):
        print(f"fit {cell}: {1e6 * per_edge:.3f} uW at one edge per cycle, {1e6 * per_q:.3f} uW per Q transition "
              f"per cycle, {1e6 * per_d:.3f} uW per D transition per cycle, {len(samples[cell])} registers")
    unfitted = sorted(set(components[name] for name in chosen) - set(fitted))
    if unfitted:
        print("not fitted, no clock share: " + ", ".join(unfitted))


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"register_groups: {error}", file=sys.stderr)
        sys.exit(1)
