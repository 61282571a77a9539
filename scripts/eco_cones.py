#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import random
import re
import sys
from collections import defaultdict

CLOCK_PINS = {"CLK", "CLK_N", "clk0", "clk1"}
RESET_PINS = {"RESET_B", "SET_B"}
SEQUENTIAL_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
TIE_CELL = re.compile(r"__conb_\d+$")
BUFFER_CELL = re.compile(r"__(buf|clkbuf)_\d+$")
DRIVE = re.compile(r"_\d+$")


# NETLIST READING
def odb_name(token):
    """Net or instance name as the layout database spells it."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        parts = re.findall(r"\\\S+|[^,\s]+", inner)
        return [odb_name(part) for part in parts]
    if expression == "":
        return []
    return [odb_name(expression)]


class Netlist:
    def __init__(self, path, directions, blocks):
        self.ports = {}            # bit name -> input/output
        self.cells = {}            # instance -> (master, {pin: net})
        self.driver = {}           # net -> (instance, pin) or ("port", name)
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in re.split(r";(?=\s)", body):
            statement = statement.strip()
            if not statement:
                continue
            head = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)", statement)
            if head:
                direction, _, high, low, name = head.groups()
                name = odb_name(name)
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            if re.match(r"(wire|assign|supply0|supply1)\b", statement):
                if statement.startswith("assign"):
                    sys.exit(f"eco_cones: {path} has an assign, which this reader does not take: {statement[:80]}")
                continue
            cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not cell:
                sys.exit(f"eco_cones: cannot read statement in {path}: {statement[:80]}")
            master, name, connections = cell.groups()
            name = odb_name(name)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                bits = split_bits(expression)
                if len(bits) == 1 and master in directions and pin in directions[master]:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.cells[name] = (master, pins)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (master, pins) in self.cells.items():
            pin_directions = directions.get(master)
            if pin_directions is None:
                sys.exit(f"eco_cones: no LEF view of {master}")
            for pin, net in pins.items():
                direction = pin_directions.get(pin, pin_directions.get(pin.split("[")[0]))
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.blocks = blocks
        self.directions = directions

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if self.direction(master, pin) != "OUTPUT"]

    def outputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if self.direction(master, pin) == "OUTPUT"]

    def direction(self, master, pin):
        return self.directions[master].get(pin, self.directions[master].get(pin.split("[")[0]))

    def sequential(self, name):
        master, pins = self.cells[name]
        return master in self.blocks or any(pin in SEQUENTIAL_PINS for pin in pins)


def read_lef(paths):
    directions = defaultdict(dict)
    blocks = set()
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return directions, blocks


# CELL FUNCTIONS
# Each output's truth table and the input orders that leave it unchanged, so
# that a gate whose inputs synthesis connected the other way round (A and B
# of a nand2, or the two pairs of an a22o) keeps its signature.
def read_functions(path):
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            expression = match.group(1)
            inputs = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
            if any(name.startswith("IQ") for name in inputs):
                continue
            functions.setdefault(cell, {})[pin] = table(expression, inputs)
    return functions


def table(expression, inputs):
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    masks = [column(index, rows) for index in range(len(inputs))]
    code = compile(expression.replace("!", "~"), "function", "eval")

    def evaluate(order):
        values = {name: masks[order[index]] for index, name in enumerate(inputs)}
        return eval(code, {}, values) & full

    truth = evaluate(list(range(len(inputs))))
    orders = [order for order in itertools.permutations(range(len(inputs))) if evaluate(order) == truth]
    return inputs, f"{len(inputs)}:{truth:x}", orders, code


def register_key(name):
    return name.split("$", 1)[0]


# SIGNATURES
# Registers, macros and clock gates are leaves, named by instance without
# the suffix that synthesis appends ($_DFF_PN0_ and the like). Every other
# net is the function of its driver over its inputs' signatures, with
# buffers passed through.
def signatures(netlist, functions):
    """Structural signature of every net, and the nets in topological order."""
    result = {}
    order = []
    for start in list(netlist.driver):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in result:
                stack.pop()
                continue
            source = netlist.driver.get(net)
            if source is None:
                result[net] = "undriven"
                order.append(net)
                stack.pop()
                continue
            instance, pin = source
            if instance == "port":
                result[net] = "port:" + pin
                order.append(net)
                stack.pop()
                continue
            master, pins = netlist.cells[instance]
            if netlist.sequential(instance):
                result[net] = f"seq:{register_key(instance)}:{pin}"
                order.append(net)
                stack.pop()
                continue
            inputs = netlist.inputs(instance)
            pending = [input_net for _, input_net in inputs if input_net not in result]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            order.append(net)
            if BUFFER_CELL.search(master) and len(inputs) == 1:
                result[net] = result[inputs[0][1]]
                continue
            function = functions.get(master, {}).get(pin)
            if function is None:
                text = DRIVE.sub("", master) + ":" + pin + "(" + ",".join(f"{name}={result[input_net]}" for name, input_net in inputs) + ")"
            else:
                names, truth, orders, _ = function
                values = [result[pins[name]] if name in pins else "open" for name in names]
                text = truth + "(" + min(",".join(values[index] for index in order) for order in orders) + ")"
            result[net] = hashlib.sha1(text.encode()).hexdigest()[:20]
    return result, order


# SIMULATION
# Synthesis maps unchanged logic differently from one run to the next, so
# cones are compared by value as well: every leaf (port, register or macro
# output) gets the same random patterns in both netlists.
PATTERNS = 16384
RARE = 16


def simulate(netlist, functions, order, leaf=None, patterns=PATTERNS):
    full = (1 << patterns) - 1
    values = {}
    if leaf is None:
        def leaf(name):
            return random.Random(name).getrandbits(patterns)

    for net in order:
        source = netlist.driver.get(net)
        if source is None:
            values[net] = leaf("undriven:" + net)
            continue
        instance, pin = source
        if instance == "port":
            values[net] = leaf("port:" + pin)
            continue
        master, pins = netlist.cells[instance]
        if netlist.sequential(instance):
            values[net] = leaf(f"seq:{register_key(instance)}:{pin}")
            continue
        inputs = netlist.inputs(instance)
        if BUFFER_CELL.search(master) and len(inputs) == 1:
            values[net] = values[inputs[0][1]]
            continue
        function = functions.get(master, {}).get(pin)
        if function is None:
            sys.exit(f"eco_cones: no function for {master} pin {pin}")
        names, truth, _, code = function
        if not names:
            values[net] = full if truth.endswith(":1") else 0
            continue
        bound = {name: values[pins[name]] if name in pins else 0 for name in names}
        values[net] = eval(code, {}, bound) & full
    return values


def cone(netlist, start):
    """Nets of the fan-in cone of start in topological order, and its leaves."""
    order, leaves, seen = [], set(), set()
    stack = [(start, False)]
    while stack:
        net, expanded = stack.pop()
        if expanded:
            order.append(net)
            continue
        if net in seen:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] == "port" or netlist.sequential(source[0]):
            leaves.add("undriven:" + net if source is None else
                       "port:" + source[1] if source[0] == "port" else f"seq:{register_key(source[0])}:{source[1]}")
            order.append(net)
            continue
        stack.append((net, True))
        for _, input_net in netlist.inputs(source[0]):
            stack.append((input_net, False))
    return order, leaves


# A rare value is settled by trying every input combination where the cone
# has few enough leaves, and counts as changed otherwise.
EXHAUSTIVE_LEAVES = 24


def column(index, rows):
    """Truth-table column of input index: runs of 2**index zeros and ones."""
    run = 1 << index
    block = ((1 << run) - 1) << run
    return block * ((1 << rows) - 1) // ((1 << 2 * run) - 1)


def exhaustive_same(release, release_net, patched, patched_net, functions):
    release_order, release_leaves = cone(release, release_net)
    patched_order, patched_leaves = cone(patched, patched_net)
    if release_leaves != patched_leaves or len(release_leaves) > EXHAUSTIVE_LEAVES:
        return False
    names = sorted(release_leaves)
    rows = 1 << len(names)
    masks = {name: column(index, rows) for index, name in enumerate(names)}
    release_values = simulate(release, functions, release_order, masks.__getitem__, rows)
    patched_values = simulate(patched, functions, patched_order, masks.__getitem__, rows)
    return release_values[release_net] == patched_values[patched_net]


def rare(value):
    count = bin(value).count("1")
    return count < RARE or count > PATTERNS - RARE


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the release layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells, for their functions")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    directions, blocks = read_lef(arguments.lef)
    release = Netlist(arguments.release, directions, blocks)
    patched = Netlist(arguments.patched, directions, blocks)
    layout = Netlist(arguments.layout, directions, blocks)
    functions = read_functions(arguments.liberty)
    release_signature, release_order = signatures(release, functions)
    patched_signature, patched_order = signatures(patched, functions)
    release_value = simulate(release, functions, release_order)
    patched_value = simulate(patched, functions, patched_order)

    # Two endpoints match when their structure is the same, or when their
    # values are the same and not so rare that the patterns could miss a
    # difference. A net is reused in the layout only on proof: the same
    # structure, or the same value over every combination of its leaves.
    def same(patched_net, release_net):
        if patched_signature.get(patched_net) == release_signature.get(release_net):
            return True
        value = patched_value.get(patched_net)
        if value is None or value != release_value.get(release_net):
            return False
        return not rare(value) or exhaustive_same(release, release_net, patched, patched_net, functions)

    release_keys = {register_key(name): name for name in release.cells if release.sequential(name)}
    patched_keys = {register_key(name): name for name in patched.cells if patched.sequential(name)}
    layout_nets = set(layout.driver)

    # Reuse points come from the layout netlist itself, since the repairs of
    # the release flow rebuilt some logic under the old net names. The first
    # net of a buffer chain, in topological order, is preferred.
    layout_signature, layout_order = signatures(layout, functions)
    layout_value = simulate(layout, functions, layout_order)
    layout_keys = {register_key(name): name for name in layout.cells if layout.sequential(name)}
    reusable = {}
    reusable_value = {}
    for net in layout_order:
        signature = layout_signature[net]
        if signature == "undriven":
            continue
        reusable.setdefault(signature, net)
        if not rare(layout_value[net]):
            reusable_value.setdefault(layout_value[net], net)

    # ENDPOINTS
    failures = []
    changes = []                # (kind, layout name, patched name, patched master)
    endpoint_pins = []          # (layout instance, pin, patched net)
    for key in sorted(set(release_keys) - set(patched_keys)):
        old_name = release_keys[key]
        if old_name not in layout.cells:
            failures.append(f"{old_name} is not in the layout")
        elif release.cells[old_name][0] in blocks:
            failures.append(f"macro {old_name} is removed by the patch")
        else:
            changes.append(("remove", old_name, "", release.cells[old_name][0]))
    for key, name in sorted(patched_keys.items()):
        master, pins = patched.cells[name]
        if key not in release_keys:
            changes.append(("new", "", name, master))
            for pin, net in patched.inputs(name):
                if pin not in CLOCK_PINS:
                    endpoint_pins.append((name, pin, net))
            continue
        old_name = release_keys[key]
        old_master, old_pins = release.cells[old_name]
        if old_name not in layout.cells:
            failures.append(f"{old_name} is not in the layout")
            continue
        inputs = [pin for pin, _ in patched.inputs(name)]
        changed = [pin for pin in inputs if pin not in old_pins or not same(pins[pin], old_pins[pin])]
        dropped = [pin for pin in old_pins if pin not in pins]
        if DRIVE.sub("", master) != DRIVE.sub("", old_master) or dropped:
            if master in blocks or old_master in blocks:
                failures.append(f"macro {name} changed master")
            changes.append(("replace", old_name, name, master))
            for pin in inputs:
                if pin not in CLOCK_PINS:
                    endpoint_pins.append((name, pin, pins[pin]))
        elif changed:
            clocks = [pin for pin in changed if pin in CLOCK_PINS]
            if clocks:
                failures.append(f"{name}: clock pin {clocks[0]} changed, which the ECO does not handle")
            changes.append(("rewire", old_name, name, master))
            for pin in changed:
                endpoint_pins.append((old_name, pin, pins[pin]))

    for port, direction in sorted(patched.ports.items()):
        if direction != "output":
            continue
        if release.ports.get(port) != "output":
            failures.append(f"port {port} is new")
            continue
        if not same(port, port):
            changes.append(("port", port, port, ""))
            endpoint_pins.append(("port", port, port))

    # CONES
    # Each patched net in a changed cone resolves to a layout net (reused) or a
    # new net driven by a copied gate or a new register.
    resolved = {}
    owner = {}                  # new net -> (patched instance, pin) that drives it
    new_cells = {}
    new_nets = []
    existing_nets = set()

    # New registers keep their output net names; copied gates' nets are prefixed.
    def new_net_name(net):
        return net if net not in layout_nets else "eco_" + net

    def resolve(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in resolved:
                stack.pop()
                continue
            signature = patched_signature.get(net)
            source = patched.driver.get(net)
            if source is None:
                failures.append(f"net {net} of the patched netlist has no driver")
                resolved[net] = net
                stack.pop()
                continue
            instance, pin = source
            tie = instance != "port" and TIE_CELL.search(patched.cells[instance][0])
            match = reusable.get(signature)
            if match is None and patched_value[net] in reusable_value:
                candidate = reusable_value[patched_value[net]]
                if exhaustive_same(layout, candidate, patched, net, functions):
                    match = candidate
            if match and instance != "port" and patched.sequential(instance):
                match = None
            if not tie and match:
                resolved[net] = match
                existing_nets.add(match)
                stack.pop()
                continue
            if instance == "port":
                failures.append(f"port {pin} has no net in the layout")
                resolved[net] = net
                stack.pop()
                continue
            master, pins = patched.cells[instance]
            if patched.sequential(instance):
                key = register_key(instance)
                if key in layout_keys:
                    layout_net = layout.cells[layout_keys[key]][1].get(pin)
                    if layout_net is None:
                        failures.append(f"output {pin} of {layout_keys[key]} has no net in the layout")
                    resolved[net] = layout_net
                    existing_nets.add(layout_net)
                else:
                    resolved[net] = new_net_name(net)
                    if resolved[net] not in new_nets:
                        new_nets.append(resolved[net])
                        owner[resolved[net]] = source
                stack.pop()
                continue
            inputs = [input_net for _, input_net in patched.inputs(instance)]
            pending = [input_net for input_net in inputs if input_net not in resolved]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if BUFFER_CELL.search(master) and len(inputs) == 1:
                resolved[net] = resolved[inputs[0]]
                continue
            resolved[net] = "eco_" + net
            new_nets.append(resolved[net])
            owner[resolved[net]] = source
            if instance not in new_cells:
                new_cells[instance] = master

    for _, _, net in endpoint_pins:
        resolve(net)
    for kind, _, name, _ in changes:
        if kind == "new":
            for pin, net in patched.outputs(name):
                resolve(net)

    if failures:
        for failure in failures:
            print("FAIL:", failure)
        sys.exit(1)

    # DESCRIPTION
    # An output pin is connected only to the net that this copy drives, never
    # to a reused layout net.
    def connections(instance):
        words = []
        for pin, net in patched.inputs(instance):
            if pin not in CLOCK_PINS:
                words.append(f"{tcl_word(pin)} {tcl_word(resolved[net])}")
        for pin, net in patched.outputs(instance):
            if net in resolved and owner.get(resolved[net]) == (instance, pin):
                words.append(f"{tcl_word(pin)} {tcl_word(resolved[net])}")
        return " ".join(words)

    with open(arguments.output, "w") as output:
        output.write("set eco_changes {\n")
        for kind, old_name, name, master in changes:
            pins = connections(name) if kind == "new" else ""
            output.write(f"  {{{kind} {tcl_word(old_name)} {tcl_word(name)} {tcl_word(master)} {{{pins}}}}}\n")
        output.write("}\n\n")
        output.write("set eco_endpoint_pins {\n")
        for instance, pin, net in endpoint_pins:
            output.write(f"  {{{tcl_word(instance)} {tcl_word(pin)} {tcl_word(resolved[net])}}}\n")
        output.write("}\n\n")
        output.write("set eco_cells {\n")
        for instance, master in sorted(new_cells.items()):
            output.write(f"  {{{tcl_word('eco_' + instance)} {master} {{{connections(instance)}}}}}\n")
        output.write("}\n\n")
        # A new register takes its clock and reset from the tree leaf of the
        # nearest layout register that shares them: the same clock net in the
        # patched netlist, the same reset by value in the layout.
        output.write("set eco_pin_neighbours {\n")
        for kind, _, name, _ in changes:
            if kind != "new":
                continue
            for pin, net in patched.cells[name][1].items():
                if pin == "CLK":
                    loads = [load for load, load_pin in patched.loads[net] if load_pin == "CLK"]
                    neighbours = [layout_keys.get(register_key(load)) for load in loads]
                elif pin in RESET_PINS:
                    neighbours = [layout_name for layout_name, (_, pins) in layout.cells.items()
                                  if pins.get(pin) is not None and layout_value.get(pins[pin]) == patched_value[net]]
                else:
                    continue
                neighbours = [neighbour for neighbour in dict.fromkeys(neighbours)
                              if neighbour and neighbour in layout.cells and "GATE" not in layout.cells[neighbour][1]]
                output.write(f"  {{{tcl_word(name)} {pin} {{{' '.join(tcl_word(neighbour) for neighbour in neighbours)}}}}}\n")
        output.write("}\n\n")
        output.write(f"set eco_new_nets {{{' '.join(tcl_word(net) for net in new_nets)}}}\n")
        output.write(f"set eco_existing_nets {{{' '.join(tcl_word(net) for net in sorted(existing_nets))}}}\n")

    counts = defaultdict(int)
    for kind, *_ in changes:
        counts[kind] += 1
    print("eco cones: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
          + f"; {len(new_cells)} gates to copy, {len(existing_nets)} layout nets reused")
    for kind, old_name, name, master in changes:
        print(f"  {kind:8s} {name or old_name} ({master})")


if __name__ == "__main__":
    main()
