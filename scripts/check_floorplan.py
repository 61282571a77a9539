#!/usr/bin/env python3
"""Holds a placed DEF to the floorplan and scan targets in flow/block.tcl.

Usage: check_floorplan.py PLACED.def [flow/block.tcl]
Exits 1 on any failure, and also when an input cannot be read.
"""
import math
import os
import re
import sys
import tkinter

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELL_LEF = os.path.join(KIT, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef")
SRAM_LEF_DIR = os.path.join(KIT, "sky130_sram_macros", "lef")

# DEF orientation names against the names used in the flow
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
TOLERANCE = 0.006

failures = []


def fail(message):
    failures.append(message)
    print("FAIL: " + message)


def note(message):
    print("  " + message)


# SETTINGS
def read_settings(path):
    interpreter = tkinter.Tcl()
    interpreter.eval("source {%s}" % path)

    def value(name):
        return interpreter.eval("set %s" % name)

    def words(name):
        return list(interpreter.splitlist(value(name)))

    def nested(name):
        return [list(interpreter.splitlist(item)) for item in words(name)]

    settings = {}
    for name in ("core_utilization", "core_aspect", "band_b_height", "band_d_height",
                 "channel_min_width", "row_end_gap", "macro_halo", "macro_top_grid",
                 "macro_top_offset"):
        settings[name] = float(value(name))
    settings["utilization_limits"] = [float(v) for v in words("utilization_limits")]
    settings["scan_chain_count"] = int(value("scan_chain_count"))
    for name in ("pin_layer_bottom", "pin_layer_left", "signal_layers", "power_net",
                 "ground_net", "synchronizer_first_stage"):
        settings[name] = value(name)
    settings["supply_layers"] = words("supply_layers")
    settings["row_a_macros"] = nested("row_a_macros")
    settings["row_b_macros"] = nested("row_b_macros")
    settings["pins_bottom"] = []
    for group in nested("pins_bottom"):
        name, start, end, bases = group
        settings["pins_bottom"].append((name, float(start), float(end),
                                        list(interpreter.splitlist(bases))))
    settings["pins_left"] = []
    for group in nested("pins_left"):
        settings["pins_left"].append((group[0], list(interpreter.splitlist(group[1]))))
    return settings


# LEF SIZES
def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(name)
    return sizes, blocks


# DEF
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [],
              "nets": {}, "special_layers": set(), "net_layers": set()}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(v) / scale for v in die.groups()]

    for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        status, location, orientation = None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                status = word
                location = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                orientation = words[index + 5]
        design["components"][name] = {"master": master, "status": status,
                                      "location": location, "orientation": orientation}

    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        pin = {"layers": [], "location": None, "special": "SPECIAL" in words,
               "net": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        design["pins"].setdefault(name, []).append(pin)

    for statement in section("BLOCKAGES").split(";"):
        words = statement.split()
        if "PLACEMENT" not in words:
            continue
        numbers = [int(w) / scale for w in re.findall(r"-?\d+", " ".join(words[words.index("RECT"):]))]
        design["blockages"].append({"soft": "SOFT" in words, "rect": numbers[:4]})

    for statement in section("NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = []
        body = " ".join(words[2:])
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            if re.match(r"-?\d+$", inst):
                continue
            connections.append((unescape(inst), unescape(pin)))
        design["nets"][unescape(words[1])] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body):
            design["net_layers"].add(layer)

    # Supply wires: via stacks and their fill patches are left out
    for segment in re.split(r"\b(?:ROUTED|NEW)\s+", section("SPECIALNETS"))[1:]:
        words = segment.split()
        shape = words[words.index("SHAPE") + 1] if "SHAPE" in words else ""
        points = re.findall(r"\([^)]*\)", segment.split(";")[0].split("+ USE")[0])
        after_points = segment.split(")")[-1].split()
        via = after_points and re.match(r"[A-Za-z]", after_points[0]) and after_points[0] not in ("NEW",)
        if shape == "DRCFILL" or via or len(points) < 2:
            continue
        design["special_layers"].add(words[0])
    return design


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and \
        a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def layer_range(text):
    low, high = text.split("-")
    return int(low.replace("met", "")), int(high.replace("met", ""))


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    def_path = sys.argv[1]
    settings_path = sys.argv[2] if len(sys.argv) > 2 else "flow/block.tcl"
    settings = read_settings(settings_path)
    sram_lefs = [os.path.join(SRAM_LEF_DIR, f) for f in sorted(os.listdir(SRAM_LEF_DIR))
                 if f.startswith("sky130_sram_") and f.endswith(".lef")]
    sizes, blocks = read_lef_sizes([CELL_LEF] + sram_lefs)
    design = read_def(def_path)
    print("Checking %s against %s" % (def_path, settings_path))

    # OUTLINE AND UTILIZATION
    die = design["die"]
    if not design["rows"]:
        fail("no placement rows")
        return 1
    core = [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 2.72]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    note("die %.2f x %.2f um, core %.2f x %.2f um, aspect %.3f" %
         (die[2] - die[0], die[3] - die[1], core_width, core_height, aspect))
    if abs(aspect - settings["core_aspect"]) > 0.02 * settings["core_aspect"]:
        fail("core aspect %.3f, target %.3f" % (aspect, settings["core_aspect"]))

    macros = {}
    cells = {}
    area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            fail("no LEF size for %s (%s)" % (master, name))
            continue
        width, height = sizes[master]
        if re.search(r"__(fill|decap)_", master):
            continue
        area += width * height
        if master in blocks:
            macros[name] = component
        else:
            cells[name] = component
    utilization = area / (core_width * core_height)
    low, high = settings["utilization_limits"]
    note("utilization %.1f%% (cells, taps and macros over the core)" % (100 * utilization))
    if not low <= utilization <= high:
        fail("utilization %.1f%% outside %.0f%% to %.0f%%" % (100 * utilization, 100 * low, 100 * high))

    # MACRO ROWS
    def box(component):
        x, y = component["location"]
        width, height = sizes[component["master"]]
        if component["orientation"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return [x, y, x + width, y + height]

    expected = len(settings["row_a_macros"]) + len(settings["row_b_macros"])
    if len(macros) != expected:
        fail("%d macros placed, the rows hold %d" % (len(macros), expected))
    for name, component in macros.items():
        if component["status"] != "FIXED":
            fail("macro %s is not fixed" % name)
    rows = {}
    middle = (core[1] + core[3]) / 2
    for row_name, slots in (("A", settings["row_a_macros"]), ("B", settings["row_b_macros"])):
        members = []
        for name, component in macros.items():
            if component["location"] is None:
                continue
            b = box(component)
            lower = (b[1] + b[3]) / 2 < middle
            if lower != (row_name == "A"):
                continue
            if row_name == "A" and b[1] < core[1] + settings["band_b_height"] - TOLERANCE:
                fail("macro %s reaches into the band below row A" % name)
            if row_name == "B" and b[3] > core[3] - settings["band_d_height"] + TOLERANCE:
                fail("macro %s reaches into the band above row B" % name)
            members.append((b[0], name))
        members.sort()
        rows[row_name] = [name for _, name in members]
        if len(members) != len(slots):
            fail("row %s holds %d macros, expected %d" % (row_name, len(members), len(slots)))
            continue
        for index, ((_, name), (master, pattern, orientation)) in enumerate(zip(members, slots)):
            component = macros[name]
            placed = ORIENTATIONS.get(component["orientation"], component["orientation"])
            if component["master"] != master or not re.fullmatch(pattern.replace("*", ".*"), name):
                fail("row %s slot %d holds %s (%s), expected %s %s" %
                     (row_name, index, name, component["master"], master, pattern))
            if placed != orientation:
                fail("macro %s faces %s, expected %s" % (name, placed, orientation))
            top = box(component)[3]
            offset = (top - settings["macro_top_offset"]) % settings["macro_top_grid"]
            if min(offset, settings["macro_top_grid"] - offset) > TOLERANCE:
                fail("macro %s top edge %.3f um is off the %.1f um grid" % (name, top, settings["macro_top_grid"]))
        boxes = [box(macros[name]) for _, name in members]
        if boxes[0][0] - core[0] < settings["row_end_gap"] - TOLERANCE:
            fail("row %s left end gap %.2f um" % (row_name, boxes[0][0] - core[0]))
        if core[2] - boxes[-1][2] < settings["row_end_gap"] - TOLERANCE:
            fail("row %s right end gap %.2f um" % (row_name, core[2] - boxes[-1][2]))
        for left, right in zip(boxes, boxes[1:]):
            channel = right[0] - left[2]
            if channel < settings["channel_min_width"] - TOLERANCE:
                fail("row %s channel of %.2f um at x %.2f" % (row_name, channel, left[2]))
        note("row %s: %s" % (row_name, " ".join(rows[row_name])))

    # KEEP-OUTS
    halo = settings["macro_halo"]
    keepouts = []
    for name, component in macros.items():
        if component["location"] is None:
            continue
        b = box(component)
        keepouts.append(("halo of " + name, [b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo]))
    for row_name, names in rows.items():
        if not names:
            continue
        first, last = box(macros[names[0]]), box(macros[names[-1]])
        keepouts.append(("row %s left gap" % row_name, [core[0], first[1] - halo, first[0], first[3] + halo]))
        keepouts.append(("row %s right gap" % row_name, [last[2], last[1] - halo, core[2], last[3] + halo]))
    intruders = {}
    for name, component in cells.items():
        if component["location"] is None:
            fail("cell %s is not placed" % name)
            continue
        b = box(component)
        for label, keepout in keepouts:
            if overlaps(b, keepout):
                intruders.setdefault(label, []).append(name)
    for label, names in sorted(intruders.items()):
        fail("%d cells in the %s, first %s" % (len(names), label, names[0]))
    for name, component in macros.items():
        for other, other_component in macros.items():
            if name < other and overlaps(box(component), box(other_component)):
                fail("macros %s and %s overlap" % (name, other))
    soft = [b["rect"] for b in design["blockages"] if b["soft"]]
    for row_name, names in rows.items():
        for left, right in zip(names, names[1:]):
            lbox, rbox = box(macros[left]), box(macros[right])
            channel = [lbox[2], max(lbox[1], rbox[1]), rbox[0], min(lbox[3], rbox[3])]
            covered = any(r[0] <= channel[0] + TOLERANCE and r[2] >= channel[2] - TOLERANCE and
                          r[1] <= channel[1] + TOLERANCE and r[3] >= channel[3] - TOLERANCE for r in soft)
            if not covered:
                fail("row %s channel at x %.2f has no soft blockage over it" % (row_name, channel[0]))

    # PINS
    def ordered(bases):
        names = []
        for base in bases:
            bits = []
            for pin in design["pins"]:
                if pin == base:
                    bits.append((-1, pin))
                else:
                    found = re.fullmatch(re.escape(base) + r"\[(\d+)\]", pin)
                    if found:
                        bits.append((int(found.group(1)), pin))
            if not bits:
                fail("no port %s" % base)
            names += [pin for _, pin in sorted(bits)]
        return names

    supply = {settings["power_net"], settings["ground_net"]}
    listed = set()
    previous_x = -math.inf
    for group, start, end, bases in settings["pins_bottom"]:
        low_x = core[0] + start * core_width - 2.0
        high_x = core[0] + end * core_width + 2.0
        for name in ordered(bases):
            listed.add(name)
            pin = design["pins"][name][0]
            if pin["location"] is None:
                fail("port %s is not placed" % name)
                continue
            x, y = pin["location"]
            if abs(y - die[1]) > 1.0:
                fail("port %s is not on the bottom edge" % name)
            if pin["layers"] != [settings["pin_layer_bottom"]]:
                fail("port %s on %s, expected %s" % (name, pin["layers"], settings["pin_layer_bottom"]))
            if x <= previous_x:
                fail("port %s is out of order on the bottom edge" % name)
            if not low_x <= x <= high_x:
                fail("port %s at x %.1f lies outside the %s span" % (name, x, group))
            previous_x = x
    previous_y = -math.inf
    for group, bases in settings["pins_left"]:
        for name in ordered(bases):
            listed.add(name)
            pin = design["pins"][name][0]
            if pin["location"] is None:
                fail("port %s is not placed" % name)
                continue
            x, y = pin["location"]
            if abs(x - die[0]) > 1.0:
                fail("port %s is not on the left edge" % name)
            if pin["layers"] != [settings["pin_layer_left"]]:
                fail("port %s on %s, expected %s" % (name, pin["layers"], settings["pin_layer_left"]))
            if y <= previous_y:
                fail("port %s is out of order on the left edge" % name)
            previous_y = y
    for name, shapes in design["pins"].items():
        if name in supply:
            for shape in shapes:
                x, _ = shape["location"] if shape["location"] else (None, None)
                if set(shape["layers"]) - {"met5"}:
                    fail("supply pin %s on %s" % (name, shape["layers"]))
            continue
        if name not in listed:
            fail("port %s has no place in the pin order" % name)
    for net in supply:
        if net not in design["pins"]:
            fail("no block pin for supply %s" % net)

    # SCAN CHAINS
    pin_net = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_net[connection] = net

    def loads(net):
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin, False))
                continue
            master = design["components"].get(inst, {}).get("master", "")
            if pin == "SCD" or (pin == "D" and "__dlxtn" in master):
                found.append((inst, pin, False))
            elif pin == "A" and re.search(r"__(buf|clkbuf|clkdlybuf|dlygate|dlymetal|inv|clkinv)", master):
                # Repair buffers pass the chain on; an output named Y inverts.
                if (inst, "X") in pin_net:
                    found += loads(pin_net[(inst, "X")])
                elif (inst, "Y") in pin_net:
                    found += [(stage, port, not inverted) for stage, port, inverted in loads(pin_net[(inst, "Y")])]
        return found

    scan_flops = {name for name, c in cells.items() if re.search(r"__sdf", c["master"])}
    chained = set()
    lengths = []
    for index in range(settings["scan_chain_count"]):
        port = "scan_in[%d]" % index
        net = pin_net.get(("PIN", port))
        members = []
        end = None
        visited = set()
        while net and net not in visited:
            visited.add(net)
            following = loads(net)
            if len(following) != 1:
                fail("chain %d branches or stops after %d flops (%d scan loads on net %s)" %
                     (index, len(members), len(following), net))
                break
            inst, pin, inverted = following[0]
            if inverted:
                fail("chain %d inverts between %s and %s" % (index, members[-1] if members else port, inst))
            if inst == "PIN":
                end = pin
                break
            if pin == "SCD":
                members.append(inst)
            output = "Q"
            net = pin_net.get((inst, output))
        if end != "scan_out[%d]" % index:
            fail("chain %d from %s does not reach scan_out[%d]" % (index, port, index))
        if members and re.fullmatch(settings["synchronizer_first_stage"].replace("*", ".*"), members[-1]):
            fail("chain %d ends on synchronizer first stage %s" % (index, members[-1]))
        duplicates = chained.intersection(members)
        if duplicates:
            fail("chain %d repeats flops, first %s" % (index, sorted(duplicates)[0]))
        chained.update(members)
        lengths.append(len(members))
    note("scan chains: %s" % " ".join(str(n) for n in lengths))
    if lengths and max(lengths) - min(lengths) > 1:
        fail("chain lengths differ by %d flops" % (max(lengths) - min(lengths)))
    missing = scan_flops - chained
    if missing:
        fail("%d scan flops in no chain, first %s" % (len(missing), sorted(missing)[0]))

    # ROUTING LAYERS
    low, high = layer_range(settings["signal_layers"])
    if (low, high) != (1, 4):
        fail("signal layers %s, the block routes met1 to met4" % settings["signal_layers"])
    for layer in sorted(design["net_layers"]):
        found = re.fullmatch(r"met(\d)", layer)
        if found and not low <= int(found.group(1)) <= high:
            fail("signal wires on %s" % layer)
    allowed = set(settings["supply_layers"])
    for layer in sorted(design["special_layers"]):
        if re.fullmatch(r"met\d", layer) and layer not in allowed:
            fail("supply wires on %s" % layer)
    for name, shapes in design["pins"].items():
        for shape in shapes:
            for layer in shape["layers"]:
                found = re.fullmatch(r"met(\d)", layer)
                if name not in supply and found and not low <= int(found.group(1)) <= high:
                    fail("port %s on %s" % (name, layer))

    if failures:
        print("floorplan check: %d failures" % len(failures))
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, AttributeError, tkinter.TclError) as error:
        print("FAIL: check could not run: %s" % error)
        sys.exit(1)
