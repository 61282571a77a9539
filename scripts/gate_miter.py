#!/usr/bin/env python3
import argparse
import json
import re
import sys

FLOPS = {
    "$dff": "$dffe",
    "$adff": "$adffe",
    "$aldff": "$aldffe",
    "$dffsr": "$dffsre",
    "$dffe": "$dffe",
    "$adffe": "$adffe",
    "$aldffe": "$aldffe",
    "$dffsre": "$dffsre",
}
ONE = "00000000000000000000000000000001"


def fail(message):
    print(f"gate miter: {message}", file=sys.stderr)
    sys.exit(1)


def width_param(value):
    return format(value, "032b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gated", required=True)
    parser.add_argument("--conditional", nargs="*", default=[])
    parser.add_argument("--table", required=True)
    parser.add_argument("--merge", action="store_true")
    parser.add_argument("--only-under", default=None)
    parser.add_argument("--except-under", nargs="*", default=[])
    args = parser.parse_args()

    design = json.load(open(args.input))
    module = design["modules"].get(args.top)
    if module is None:
        fail(f"no module {args.top} in {args.input}")
    cells = module["cells"]
    names = module["netnames"]

    next_bit = 2
    for net in names.values():
        for bit in net["bits"]:
            if isinstance(bit, int):
                next_bit = max(next_bit, bit + 1)

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    added = 0

    def cell_name():
        nonlocal added
        added += 1
        return f"$gate_miter${added}"

    def add_cell(name, kind, parameters, connections, directions):
        cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }

    def binary(kind, a, b):
        y = new_bit()
        add_cell(cell_name(), kind,
                 {"A_SIGNED": width_param(0), "A_WIDTH": ONE, "B_SIGNED": width_param(0),
                  "B_WIDTH": ONE, "Y_WIDTH": ONE},
                 {"A": [a], "B": [b], "Y": [y]},
                 {"A": "input", "B": "input", "Y": "output"})
        return y

    # Public names of every bit. A bit is known by its least nested name
    # within a copy, the same in both copies, and is conditional when any of
    # its names is.
    bit_names = {}
    copies = (args.gold + ".", args.gated + ".")
    for name, net in names.items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                bit_names.setdefault(bit, []).append((name, index))

    def preference(entry):
        name = entry[0]
        return (not name.startswith(copies), name.count("."), name, entry[1])

    bit_name = {bit: min(entries, key=preference) for bit, entries in bit_names.items()}

    # CLOCK GATES AS ENABLES
    # Each gate cell is read as its Liberty function, a latch on the enable
    # while CLK is low and an AND with CLK, so its flops load at a CLK edge
    # exactly when GATE or SCE is high.
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != args.cell:
            continue
        pins = cell["connections"]
        gates[pins["GCLK"][0]] = {"name": name, "clock": pins["CLK"][0], "gate": pins["GATE"][0],
                                  "scan": pins["SCE"][0], "bits": 0}
        del cells[name]
    if not gates:
        fail(f"no {args.cell} cell in {args.top}")

    readers = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                continue
            for bit in bits:
                if bit in gates:
                    readers.setdefault(bit, []).append((name, cell["type"], pin))
    for port, net in module["ports"].items():
        for bit in net["bits"]:
            if bit in gates:
                fail(f"port {port} is driven by the gated clock of {gates[bit]['name']}")

    for clock_bit, gate in gates.items():
        for name, kind, pin in readers.get(clock_bit, []):
            if kind not in FLOPS or pin != "CLK":
                fail(f"{gate['name']} drives pin {pin} of {kind} {name}, not only flop clocks")
            cell = cells[name]
            enable = binary("$or", gate["gate"], gate["scan"])
            parameters = cell["parameters"]
            if "EN" in cell["connections"]:
                own = cell["connections"]["EN"][0]
                if parameters["EN_POLARITY"].lstrip("0") != "1":
                    own = binary("$xor", own, "1")
                enable = binary("$and", own, enable)
            cell["type"] = FLOPS[kind]
            cell["connections"]["CLK"] = [gate["clock"]]
            cell["connections"]["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
            parameters["EN_POLARITY"] = ONE
            gate["bits"] += len(cell["connections"]["Q"])

    # MACROS
    # A macro of the gated copy is taken out, and its outputs come from its
    # partner in the ungated copy, whose input pins it must see in every
    # cycle.
    for name, cell in list(cells.items()):
        if cell["type"].startswith("$") or not name.startswith(args.gated + "."):
            continue
        local = name[len(args.gated) + 1:]
        partner = cells.get(f"{args.gold}.{local}")
        if partner is None or partner["type"] != cell["type"]:
            fail(f"macro {local} of the gated copy has no partner")
        for pin, bits in cell["connections"].items():
            other = partner["connections"][pin]
            width = {"A_SIGNED": width_param(0), "A_WIDTH": width_param(len(bits)),
                     "Y_WIDTH": width_param(len(bits))}
            if cell["port_directions"][pin] == "output":
                add_cell(cell_name(), "$pos", width, {"A": other, "Y": bits},
                         {"A": "input", "Y": "output"})
                continue
            same = new_bit()
            add_cell(cell_name(), "$eq",
                     {"A_SIGNED": width_param(0), "A_WIDTH": width_param(len(bits)), "B_SIGNED": width_param(0),
                      "B_WIDTH": width_param(len(bits)), "Y_WIDTH": ONE},
                     {"A": bits, "B": other, "Y": [same]}, {"A": "input", "B": "input", "Y": "output"})
            add_cell(f"pin.{local}.{pin}", "$assert", {}, {"A": [same], "EN": ["1"]},
                     {"A": "input", "EN": "input"})
            cells[f"pin.{local}.{pin}"]["hide_name"] = 0
        del cells[name]
    # The partner's outputs become inputs of the miter, so both copies read
    # any value that the macro might give.
    for name, cell in list(cells.items()):
        if cell["type"].startswith("$") or not name.startswith(args.gold + "."):
            continue
        local = name[len(args.gold) + 1:]
        if not any(other.startswith(f"pin.{local}.") for other in cells):
            fail(f"macro {local} of the ungated copy has no partner")
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                module["ports"][f"{local}.{pin}"] = {"direction": "input", "bits": bits}
                names[f"{local}.{pin}"] = {"hide_name": 0, "bits": bits, "attributes": {}}
        del cells[name]

    for name, cell in cells.items():
        if re.match(r"^\$(_|dlatch|adlatch|sr$|ff$|sdff|mem)", cell["type"]):
            fail(f"state element {name} of type {cell['type']} cannot be paired")

    # REGISTER PAIRS
    # Every flop bit of the gated copy must have a partner of the same name
    # in the ungated copy. Pairs start equal, and those not named as
    # conditional must stay equal in every cycle, which the harness's own
    # assertions state for the rest.
    flop_bits = {}
    for name, cell in cells.items():
        if cell["type"] in FLOPS.values() or cell["type"] in FLOPS:
            for bit in cell["connections"]["Q"]:
                if bit not in bit_name:
                    fail(f"flop {name} has an output bit without a public name")
                flop_bits[bit_name[bit]] = bit
    prefix = {copy: copy + "." for copy in (args.gold, args.gated)}
    conditional = [re.compile(r"^" + re.escape(register) + r"(\[|$)") for register in args.conditional]
    pairs = []
    kept = set()
    for (name, index), bit in sorted(flop_bits.items()):
        if not name.startswith(prefix[args.gated]):
            continue
        local = name[len(prefix[args.gated]):]
        partner = flop_bits.get((prefix[args.gold] + local, index))
        if partner is None:
            fail(f"register {local}[{index}] of the gated copy has no partner")
        pairs.append((local, index, bit, partner))
    for (name, index), bit in flop_bits.items():
        if name.startswith(prefix[args.gold]):
            local = name[len(prefix[args.gold]):]
            if (prefix[args.gated] + local, index) not in flop_bits:
                fail(f"register {local}[{index}] of the ungated copy has no partner")

    conditional_pairs = set()
    for local, index, gated_bit, gold_bit in pairs:
        aliases = [name[len(prefix[args.gated]):] for name, _ in bit_names[gated_bit]
                   if name.startswith(prefix[args.gated])]
        matched = [alias for alias in aliases if any(pattern.match(alias) for pattern in conditional)]
        if matched:
            conditional_pairs.add(gated_bit)
            kept.update(register for register in args.conditional for alias in matched
                        if re.match(r"^" + re.escape(register) + r"(\[|$)", alias))

    # Under --merge the gated copy's logic reads the ungated copy's
    # registers wherever a pair must stay equal, so that the logic common to
    # both copies folds into one. The pairs themselves are still compared,
    # which keeps the induction sound.
    if args.merge:
        partner_of = {gated_bit: gold_bit for _, _, gated_bit, gold_bit in pairs if gated_bit not in conditional_pairs}
        for cell in cells.values():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "output":
                    cell["connections"][pin] = [partner_of.get(bit, bit) for bit in bits]

    initial = new_bit()
    add_cell("$gate_miter$initstate", "$initstate", {}, {"Y": [initial]}, {"Y": "output"})
    checked = 0
    for local, index, gated_bit, gold_bit in pairs:
        same = binary("$eq", gated_bit, gold_bit)
        add_cell(cell_name(), "$assume", {}, {"A": [same], "EN": [initial]},
                 {"A": "input", "EN": "input"})
        if gated_bit in conditional_pairs:
            continue
        if args.only_under is not None and not local.startswith(args.only_under):
            continue
        if any(local.startswith(prefix) for prefix in args.except_under):
            continue
        checked += 1
        add_cell(f"pair.{local}.{index}", "$assert", {}, {"A": [same], "EN": ["1"]},
                 {"A": "input", "EN": "input"})
        cells[f"pair.{local}.{index}"]["hide_name"] = 0
    conditional_bits = len(conditional_pairs)

    # A run that checks only the pairs under one prefix drops every other
    # assertion. The merged model is the same in every run, so the runs
    # together check every assertion once.
    if args.only_under is not None:
        for name, cell in list(cells.items()):
            if cell["type"] in ("$assert", "$check") and not name.startswith("pair.") \
                    and cell["parameters"].get("FLAVOR", "assert") == "assert":
                del cells[name]
    missing = [register for register in args.conditional if register not in kept]
    if missing:
        fail(f"conditional registers not found: {' '.join(missing)}")

    json.dump(design, open(args.output, "w"))

    with open(args.table, "w") as table:
        for gate in sorted(gates.values(), key=lambda gate: gate["name"]):
            name, index = bit_name.get(gate["gate"], ("(logic)", 0))
            if name in names and len(names[name]["bits"]) > 1:
                name = f"{name}[{index}]"
            table.write(f"{gate['name']}\t{name}\t{gate['bits']}\n")
    total = sum(gate["bits"] for gate in gates.values())
    print(f"gate miter: {len(gates)} gates read as enables over {total} register bits, "
          f"{len(pairs)} register bit pairs, {len(pairs) - conditional_bits} equal in every cycle, "
          f"{checked} of them checked in this run")


if __name__ == "__main__":
    main()
