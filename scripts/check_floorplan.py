#!/usr/bin/env python3
"""Floorplan and scan check of a placed or routed level"""

import argparse
import collections
import os
import re
import sys

import layout_text

PLATFORM = layout_text.PLATFORM
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")

# Outlines frozen at RTL freeze, die width and height in um. The derivative's levels (two
# multipliers a lane) have their own, sized for the same 53% at placement start.
OUTLINES = {"lane": (138.294, 111.240), "top": (595.188, 334.530),
            "lane_dual": (144.342, 115.560), "top_dual": (619.380, 343.170)}

# The specification's 53% lane utilization at placement start, held within 50% to 56%. Three
# points either way is about 12% of the lane's standard-cell area, because the SRAMs fill a
# fixed 28% of the core, so a netlist that moves further no longer fits the frozen outline.
UTILIZATION_BAND = (0.50, 0.56)

# Top plan: outline about 1.8:1, channels between lanes at most 12 um, and each pass-through
# stage within about 100 um of its own edge
OUTLINE_RATIO = (1.75, 1.85)
CHANNEL_MAX = 12.0
PASS_REACH = 100.0
PASS_BITS = 513
PASS_STAGES = {"west": "u_passthrough.west_", "east": "u_passthrough.out_"}

# Highest signal layer and the supply pin layer of each level
SIGNAL_TOP = {"lane": 6, "top": 7}
SUPPLY_PIN_LAYER = {"lane": "M6", "top": "M9"}

# Top ports by edge, as the specification's port table places them
TOP_PIN_SIDES = [
    ("north", r"tone_(data|valid|last)\[\d+\]|fh_clk[01]"),
    ("west", r"pt_in_(data\[\d+\]|valid)"),
    ("east", r"pt_out_(data\[\d+\]|valid)"),
    ("south", r"desc_.*|rpt_.*|frame_strobe|ring_.*|core_clk|scan_clk|.*_rst\d?_n|test_mode|scan_en|scan_(in|out)\[\d+\]"),
]

# Words that can follow a point in a DEF route and are not via names
ROUTE_WORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE"}

FLIPPED_X = ("FN", "MY", "S", "R180")


def read_settings(path, settings=None):
    """Return the 'set NAME VALUE' lines of a settings file, a braced value as the text inside.

    A line 'source FILE' reads that file's settings at its place, so that the lines after it
    override them, as they do in the flow."""
    settings = {} if settings is None else settings
    lines = iter(layout_text.open_text(path).read().splitlines())
    for line in lines:
        source = re.match(r"\s*source\s+(\S+)\s*$", line)
        if source:
            read_settings(source.group(1), settings)
            continue
        braced = re.match(r"\s*set\s+(\w+)\s+\{(.*)$", line)
        if braced:
            text = braced.group(2)
            while text.count("{") + 1 > text.count("}"):
                text += "\n" + next(lines, "}")
            settings[braced.group(1)] = text[:text.rindex("}")]
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    """Return each macro's size, and for macros the side that holds their signal pins."""
    sizes = {}
    pin_sides = {}
    for path in paths:
        name = None
        in_pin = False
        pin_use = "SIGNAL"
        for line in layout_text.open_text(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                xs = []
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and name:
                in_pin = True
                pin_use = "SIGNAL"
            elif words[0] == "USE" and in_pin:
                pin_use = words[1].rstrip(";")
            elif words[0] == "RECT" and in_pin and pin_use == "SIGNAL":
                xs.append(float(words[1]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if xs and name in sizes:
                    pin_sides[name] = "left" if min(xs) < sizes[name][0] / 2 else "right"
                name = None
                in_pin = False
            elif words[0] == "END" and in_pin and len(words) > 1:
                in_pin = False
    return sizes, pin_sides


def read_tech(path):
    """Return the direction of every metal layer and the metal layers of every fixed via."""
    directions = {}
    vias = {}
    layer = None
    via = None
    for line in layout_text.open_text(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and via is None:
            layer = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and layer and re.fullmatch(r"M\d+", layer):
            directions[layer] = words[1].rstrip(";")
        elif len(words) >= 2 and words[0] == "VIA":
            via = words[1]
            vias[via] = set()
        elif via and len(words) >= 2 and words[0] == "LAYER" and re.fullmatch(r"M\d+", words[1]):
            vias[via].add(words[1])
        elif via and words[:2] == ["END", via]:
            via = None
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    if not directions or not vias:
        raise layout_text.InputError(f"no metal layers or vias in {path}")
    return directions, vias


def metal(layer):
    return int(layer[1:])


def read_def(path, with_nets=False):
    """Return die, units, rows, components, pins, regions, groups and (on request) nets of a DEF."""
    text = layout_text.open_text(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise layout_text.InputError(f"{path} has no UNITS or no rectangular DIEAREA")
    rows = [(int(x), int(y), int(count) * int(step))
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise layout_text.InputError(f"{path} has no COMPONENTS section")
    components = {}
    for entry in section.group(2).split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            if entry.strip():
                raise layout_text.InputError(f"unparsed component in {path}: {entry.strip()[:80]}")
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
        else:
            components[name] = (master, "UNPLACED", 0, 0, "N")
    if len(components) != int(section.group(1)):
        raise layout_text.InputError(f"{path} lists {section.group(1)} components and holds {len(components)}")

    pins = {}
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise layout_text.InputError(f"{path} has no PINS section")
    entries = 0
    for entry in section.group(2).split(";\n"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        entries += 1
        name = match.group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": [layer[0] for layer in layers],
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
        }
    if entries != int(section.group(1)):
        raise layout_text.InputError(f"{path} lists {section.group(1)} pins and holds {entries}")

    regions = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if section:
        for name, x1, y1, x2, y2 in re.findall(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            regions[name] = (int(x1), int(y1), int(x2), int(y2))
    groups = {}
    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*- (\S+)(.*?)(?:\+ REGION (\S+))?\s*$", entry, re.S)
            if match:
                groups[match.group(1)] = {"members": match.group(2).split(), "region": match.group(3)}

    nets = {}
    if with_nets:
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
        if section:
            for entry in section.group(1).split(";\n"):
                match = re.match(r"\s*- (\S+)", entry)
                if match:
                    nets[match.group(1)] = re.findall(r"\( (\S+) (\S+)", entry.split("+ ROUTED")[0])
    return {"path": path, "units": int(units.group(1)), "die": [int(value) for value in die.groups()], "rows": rows,
            "components": components, "pins": pins, "regions": regions, "groups": groups, "nets": nets}


def read_wiring(path, tech_vias):
    """Count the metal layers of the signal and the special wiring of a DEF."""
    text = layout_text.open_text(path).read()
    vias = dict(tech_vias)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
            if match:
                vias[match.group(1)] = set(re.findall(r"\b(M\d+)\b", match.group(2)))
    wiring = {}
    for kind, name in (("signal", "NETS"), ("special", "SPECIALNETS")):
        counts = collections.Counter()
        section = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if section:
            body = section.group(1)
            for match in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW|RECT|POLYGON) ([A-Za-z]\w*)", body):
                layer = match.group(1)
                if not re.fullmatch(r"M\d+", layer):
                    raise layout_text.InputError(f"unparsed wire on layer {layer} in {path}")
                counts[layer] += 1
            for match in re.finditer(r"\) (?:MASK \d+ )?([A-Za-z_][^\s;]*)", body):
                via = match.group(1)
                if via in ROUTE_WORDS:
                    continue
                if via not in vias:
                    raise layout_text.InputError(f"unknown via {via} in {path}")
                for layer in vias[via]:
                    counts[layer] += 1
        wiring[kind] = counts
    return wiring


class Check:
    def __init__(self):
        self.faults = 0

    def expect(self, condition, text):
        if not condition:
            self.faults += 1
            print(f"FAIL {text}")
        return condition

    def note(self, text):
        print(f"  {text}")


def placed_box(component, sizes, units):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * units), y + round(height * units)


def overlaps(a, b, margin=0):
    return a[0] < b[2] + margin and b[0] - margin < a[2] and a[1] < b[3] + margin and b[1] - margin < a[3]


def um(value, units):
    return value / units


def check_outline(check, design, level, settings):
    units = design["units"]
    width, height = OUTLINES[level]
    die = design["die"]
    frozen = [0, 0, round(width * units), round(height * units)]
    check.note(f"die {um(die[2] - die[0], units):.3f} x {um(die[3] - die[1], units):.3f} um, "
               f"frozen {width:.3f} x {height:.3f} um")
    check.expect(die == frozen, f"die {die} is not the frozen outline {frozen}")
    for name, value in (("die_width", width), ("die_height", height)):
        check.expect(name in settings and abs(float(settings[name]) - value) < 0.0005,
                     f"settings {name} {settings.get(name, 'unset')} is not the frozen {value:.3f}")


def check_layers(check, level, settings, design, directions, tech_vias, routed):
    """Hold the settings and the DEF's wiring to the level's layers."""
    top = SIGNAL_TOP[level]
    check.expect(metal(settings["signal_layers"].split("-")[1]) == top,
                 f"settings route signals up to {settings['signal_layers'].split('-')[1]}, not M{top}")
    wiring = read_wiring(design["path"], tech_vias)
    signal = wiring["signal"]
    special = wiring["special"]
    check.note("signal wiring on " + (" ".join(sorted(signal, key=metal)) or "no layer"))
    check.note("supply wiring on " + (" ".join(sorted(special, key=metal)) or "no layer"))
    if routed:
        check.expect(signal, "no routed signal wiring")
    elif not signal:
        check.note("no signal wiring before routing, so only the settings hold the signal layers")
    above = sorted((layer for layer in signal if metal(layer) > top), key=metal)
    check.expect(not above, f"signal wiring above M{top} on {' '.join(above)}")
    check.expect(special, "no supply wiring")
    if level == "lane":
        above = sorted((layer for layer in special if metal(layer) > top), key=metal)
        check.expect(not above, f"lane supply wiring above M{top} on {' '.join(above)}")
    else:
        for layer in ("M8", "M9"):
            check.expect(special[layer] > 0, f"no supply wiring on {layer}")


def check_supply_pins(check, design, level):
    layer = SUPPLY_PIN_LAYER[level]
    supplies = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    check.note(f"{len(supplies)} supply pins")
    check.expect(supplies and all(pin["layers"] and set(pin["layers"]) == {layer} for pin in supplies),
                 f"supply pins off {layer}")


# Lane checks

def check_rows(check, cut, boxes, halo_x, halo_y):
    """No row piece may enter a macro's keep-out, so no cell can be placed there."""
    units = cut["units"]
    keep_x = round(halo_x * units) - 1
    keep_y = round(halo_y * units) - 1
    height = round(0.27 * units)
    entering = 0
    for x, y, width in cut["rows"]:
        for box in boxes:
            if x < box[2] + keep_x and box[0] - keep_x < x + width and y < box[3] + keep_y and box[1] - keep_y < y + height:
                entering += 1
    check.note(f"{len(cut['rows'])} row pieces, keep-outs {halo_x} um across and {halo_y} um along the macros")
    check.expect(entering == 0, f"{entering} row pieces enter the macros' keep-outs")


def check_utilization(check, start, core, sizes):
    units = start["units"]
    area = 0.0
    for master, *_ in start["components"].values():
        width, height = sizes[master]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    utilization = area / core_area
    low, high = UTILIZATION_BAND
    check.note(f"utilization at placement start {100 * utilization:.1f}% ({area:.0f} of {core_area:.0f} um2), "
               f"band {100 * low:.0f}% to {100 * high:.0f}%")
    check.expect(low <= utilization <= high,
                 f"utilization {100 * utilization:.1f}% is outside {100 * low:.0f}% to {100 * high:.0f}%")


def check_macros(check, placed, core, sizes, pin_sides, halo_x, halo_y):
    units = placed["units"]
    macros = {name: c for name, c in placed["components"].items() if c[0].startswith("fakeram")}
    check.note(f"{len(macros)} SRAMs")
    check.expect(len(macros) == 4, f"{len(macros)} SRAMs, not 4")
    middle = (core[0] + core[2]) / 2
    boxes = {}
    for name, component in sorted(macros.items()):
        box = placed_box(component, sizes, units)
        boxes[name] = box
        check.expect(component[1] in ("FIXED", "FIRM"), f"SRAM {name} is not fixed")
        check.expect(box[3] == core[3], f"SRAM {name} is not flush with the outer (north) edge")
        side = pin_sides[component[0]]
        if component[4] in FLIPPED_X:
            side = "right" if side == "left" else "left"
        faces_middle = (side == "right") == ((box[0] + box[2]) / 2 < middle)
        check.expect(component[4] in ("N", "FN", "R0", "MY"), f"SRAM {name} is turned ({component[4]})")
        check.expect(faces_middle, f"SRAM {name} has its pins away from the logic ({component[4]})")
    keep_x = round(halo_x * units) - 1
    keep_y = round(halo_y * units) - 1
    intruders = 0
    for name, component in placed["components"].items():
        if component[0].startswith("fakeram") or component[1] == "UNPLACED":
            continue
        x1, y1, x2, y2 = placed_box(component, sizes, units)
        for box in boxes.values():
            if x1 < box[2] + keep_x and box[0] - keep_x < x2 and y1 < box[3] + keep_y and box[1] - keep_y < y2:
                intruders += 1
    check.expect(intruders == 0, f"{intruders} cells inside the SRAMs' keep-outs")
    return list(boxes.values())


def check_lane_pins(check, placed, order, pin_layer, directions):
    die = placed["die"]
    signals = {name: pin for name, pin in placed["pins"].items() if pin["use"] == "SIGNAL"}
    south = [name for name, pin in signals.items() if pin["at"] and pin["at"][1] <= die[1] + placed["units"]]
    check.note(f"{len(south)} of {len(signals)} signal pins on the inner (south) edge, on {pin_layer}")
    check.expect(len(south) == len(signals), "signal pins off the inner (south) edge")
    check.expect(all(pin["layers"] == [pin_layer] for pin in signals.values()), f"signal pins off {pin_layer}")
    check.expect(directions.get(pin_layer) == "VERTICAL" and metal(pin_layer) <= SIGNAL_TOP["lane"],
                 f"pin layer {pin_layer} is not a vertical lane layer")
    groups = []
    for name in signals:
        rank = next((i for i, pattern in enumerate(order) if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        check.expect(rank is not None, f"pin {name} is in no group")
        groups.append((signals[name]["at"][0] if signals[name]["at"] else 0, rank if rank is not None else -1, name))
    ranks = [rank for _, rank, _ in sorted(groups)]
    check.expect(ranks == sorted(ranks), "pins are not in data-flow order from west to east")
    clock = signals.get("core_clk")
    centre = (die[0] + die[2]) / 2
    check.expect(clock and clock["at"] and abs(clock["at"][0] - centre) <= 2 * placed["units"],
                 "core_clk is not at the centre of the inner edge")


def clock_root(net, placed, drivers, net_of):
    """Follow a clock net back through clock gates and buffers to its port."""
    for _ in range(64):
        for instance, pin in placed["nets"].get(net, []):
            if instance == "PIN":
                return pin
        driver = drivers.get(net)
        if driver is None:
            return None
        master = placed["components"][driver][0]
        if master.startswith("ICG"):
            pin = "CLK"
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            pin = "A"
        else:
            return driver
        net = net_of.get((driver, pin))
    return None


def check_chains(check, placed, chains):
    components = placed["components"]
    scan = {name for name, c in components.items() if c[0].startswith("SDFH")}
    outputs = ("QN", "Y", "Q", "CON", "SN", "GCLK")
    drivers = {}
    net_of = {}
    loads = {}
    for net, ends in placed["nets"].items():
        for instance, pin in ends:
            if instance == "PIN":
                continue
            net_of[(instance, pin)] = net
            if pin in outputs:
                drivers[net] = instance
            elif pin == "SI":
                loads.setdefault(net, []).append(instance)
    port_net = {}
    for net, ends in placed["nets"].items():
        for instance, pin in ends:
            if instance == "PIN":
                port_net[pin] = net
    seen = set()
    for root, first, last in chains:
        net = port_net.get(first)
        length = 0
        previous = None
        end_net = port_net.get(last)
        while net is not None and net != end_net:
            following = [flop for flop in loads.get(net, []) if flop in scan]
            if not check.expect(len(following) == 1, f"chain {first} branches or breaks after {previous}"):
                break
            flop = following[0]
            if previous and "stage1" in previous and re.search(r"stage1(\\?\[\d+\\?\])?(\$|$)", previous):
                check.expect(flop == re.sub(r"stage1(?=(\\?\[\d+\\?\])?(\$|$))", "stage2", previous),
                             f"synchronizer first stage {previous} feeds {flop} in chain {first}")
            check.expect(flop not in seen, f"flop {flop} is in two chains")
            seen.add(flop)
            flop_root = clock_root(net_of.get((flop, "CLK")), placed, drivers, net_of)
            check.expect(flop_root == root, f"flop {flop} of chain {first} is clocked from {flop_root}, not {root}")
            previous = flop
            length += 1
            net = net_of.get((flop, "QN"))
            if length > len(scan):
                check.expect(False, f"chain {first} loops")
                break
        check.expect(net == end_net and net is not None, f"chain {first} does not reach {last}")
        if previous:
            check.expect(not re.search(r"stage1(\\?\[\d+\\?\])?(\$|$)", previous),
                         f"chain {first} ends on a synchronizer's first stage")
        check.note(f"chain {first} to {last} on {root}: {length} flops")
    check.expect(seen == scan, f"{len(scan - seen)} scan flops in no chain")


def check_lane(check, args, settings, design, sizes, pin_sides, directions, tech_vias):
    build = args.build
    floorplan = read_def(os.path.join(build, "2_pins.def"))
    rows = floorplan["rows"]
    if not rows:
        raise layout_text.InputError(f"no rows in {floorplan['path']}")
    core = [min(row[0] for row in rows), min(row[1] for row in rows), max(row[0] + row[2] for row in rows),
            max(row[1] for row in rows) + round(0.27 * floorplan["units"])]
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])

    print("floorplan: outline")
    check_outline(check, design, args.level, settings)

    print("floorplan: utilization")
    start = read_def(os.path.join(build, "4_scan_swap.def"))
    check_utilization(check, start, core, sizes)

    print("floorplan: SRAMs and keep-outs")
    boxes = check_macros(check, design, core, sizes, pin_sides, halo_x, halo_y)
    check_rows(check, read_def(os.path.join(build, "3_pdn.def")), boxes, halo_x, halo_y)

    print("floorplan: pins")
    order = settings["pin_order"].split()
    check_lane_pins(check, design, order, settings["pin_layer"], directions)
    check_supply_pins(check, design, "lane")

    print("floorplan: layers")
    check_layers(check, "lane", settings, design, directions, tech_vias, args.routed)

    # The routed ECO adds hold buffers between chain flops, so chains are judged on the
    # stitched placement, and the final netlist's chains by the scan shift run
    print("floorplan: scan chains on the stitched placement")
    chains = [tuple(chain.split()) for chain in re.findall(r"\{(\S+ scan_in\[\d+\] \S+)\}", settings["scan_chains"])]
    check_chains(check, read_def(os.path.join(build, "6_scan_stitch.def"), with_nets=True), chains)


# Top checks

def lane_number(name):
    match = re.search(r"g_lane\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else None


def bank_number(name):
    match = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else None


def check_top_lanes(check, design, sizes, lane_design):
    """Return the lanes' boxes by number, after holding them to the two rows."""
    units = design["units"]
    lanes = {}
    for name, component in design["components"].items():
        if component[0] == lane_design:
            number = lane_number(name)
            check.expect(number is not None and number not in lanes, f"lane instance {name} has no lane number")
            lanes[number] = (name, component, placed_box(component, sizes, units))
    check.note(f"{len(lanes)} lanes")
    if not check.expect(sorted(lanes) == list(range(8)), f"lanes {sorted(lanes)} are not 0 to 7"):
        return None
    for number, (name, component, box) in sorted(lanes.items()):
        north = number < 4
        orientation = "N" if north else "FS"
        check.expect(component[1] in ("FIXED", "FIRM"), f"lane {number} is not fixed")
        check.expect(component[4] == orientation,
                     f"lane {number} is {component[4]}, not {'R0 (N)' if north else 'MX (FS)'} as its row needs")
        check.expect(box[0] >= design["die"][0] and box[2] <= design["die"][2] and box[1] >= design["die"][1]
                     and box[3] <= design["die"][3], f"lane {number} leaves the die")
    boxes = {number: entry[2] for number, entry in lanes.items()}
    for row in (range(0, 4), range(4, 8)):
        check.expect(len({boxes[number][1] for number in row}) == 1, f"lanes {row[0]} to {row[-1]} are not in one row")
        for left, right in zip(row, row[1:]):
            channel = um(boxes[right][0] - boxes[left][2], units)
            check.note(f"channel between lanes {left} and {right}: {channel:.3f} um")
            check.expect(0 < channel <= CHANNEL_MAX,
                         f"channel between lanes {left} and {right} is {channel:.3f} um, not within 0 to {CHANNEL_MAX:g} um")
    for column in range(4):
        check.expect(boxes[column][0] == boxes[column + 4][0],
                     f"lane {column + 4} is not in the column of lane {column}")
    spine = (boxes[4][3], boxes[0][1])
    check.note(f"spine from y = {um(spine[0], units):.3f} to {um(spine[1], units):.3f} um")
    check.expect(spine[1] > spine[0], "the north row does not stand above the south row")
    return boxes


def check_top_banks(check, design, sizes, pin_sides, lanes):
    """Return the banks' boxes, after holding them to four facing pairs in the spine."""
    units = design["units"]
    spine = (lanes[4][3], lanes[0][1])
    banks = {}
    for name, component in design["components"].items():
        if component[0] == "fakeram_256x128":
            number = bank_number(name)
            check.expect(number is not None and number not in banks, f"bank {name} has no bank number")
            banks[number] = (name, component, placed_box(component, sizes, units))
    check.note(f"{len(banks)} accumulation banks")
    if not check.expect(sorted(banks) == list(range(8)), f"banks {sorted(banks)} are not 0 to 7"):
        return []
    check.expect(len({entry[2][1] for entry in banks.values()}) == 1, "the banks are not in one row")
    for number, (name, component, box) in sorted(banks.items()):
        check.expect(component[1] in ("FIXED", "FIRM"), f"bank {number} is not fixed")
        check.expect(component[4] in ("N", "FN"), f"bank {number} is turned ({component[4]})")
        check.expect(spine[0] <= box[1] and box[3] <= spine[1], f"bank {number} is not in the spine")
    for pair in range(4):
        west = banks[2 * pair]
        east = banks[2 * pair + 1]
        sides = []
        for _, component, _ in (west, east):
            side = pin_sides[component[0]]
            sides.append(("right" if side == "left" else "left") if component[4] in FLIPPED_X else side)
        column = (west[2][2], east[2][0])
        check.note(f"pair {pair}: banks {2 * pair} ({west[1][4]}) and {2 * pair + 1} ({east[1][4]}), "
                   f"shared column {um(column[1] - column[0], units):.3f} um wide")
        check.expect(column[1] > column[0], f"bank {2 * pair} is not west of bank {2 * pair + 1}")
        check.expect(sides == ["right", "left"], f"banks {2 * pair} and {2 * pair + 1} do not face each other")
        middle = (column[0] + column[1]) / 2
        check.expect(lanes[pair][0] <= middle <= lanes[pair][2], f"pair {pair} is not at the column of lane {pair}")
    return [entry[2] for entry in banks.values()]


def stage_flops(design, stage):
    prefix = PASS_STAGES[stage]
    return {name: c for name, c in design["components"].items()
            if name.startswith(prefix) and re.match(r"S?DF", c[0])}


def check_fences(check, design, fenced, sizes, lanes, banks):
    """Hold the pass-through fences of the floorplan and the placed stages to the plan."""
    units = design["units"]
    die = design["die"]
    reach = round(PASS_REACH * units)
    spine = (lanes[4][3], lanes[0][1])
    check.note(f"fences from {fenced['path']}: {' '.join(sorted(fenced['regions'])) or 'none'}")
    for stage in ("west", "east"):
        flops = stage_flops(fenced, stage)
        check.expect(len(flops) == PASS_BITS, f"{stage} pass-through stage has {len(flops)} flops, not {PASS_BITS}")
        holders = [name for name, group in fenced["groups"].items() if set(flops) & set(group["members"])]
        if not check.expect(len(holders) == 1, f"{stage} pass-through stage is in {len(holders)} fences, not one"):
            continue
        group = fenced["groups"][holders[0]]
        check.expect(set(flops) <= set(group["members"]),
                     f"{len(set(flops) - set(group['members']))} {stage} stage flops outside fence {holders[0]}")
        region = fenced["regions"].get(group["region"])
        if not check.expect(region is not None, f"fence {holders[0]} has no region"):
            continue
        distance = region[2] - die[0] if stage == "west" else die[2] - region[0]
        check.note(f"fence {holders[0]} ({um(region[0], units):.3f} {um(region[1], units):.3f}) "
                   f"({um(region[2], units):.3f} {um(region[3], units):.3f}), reaching {um(distance, units):.1f} um "
                   f"from the {stage} edge")
        check.expect(distance <= reach, f"fence {holders[0]} reaches {um(distance, units):.1f} um from the {stage} edge")
        check.expect(spine[0] <= region[1] and region[3] <= spine[1], f"fence {holders[0]} leaves the spine")
        check.expect(not any(overlaps(region, bank) for bank in banks),
                     f"fence {holders[0]} enters the bank row")

    # Each stage's flops as placed: near their edge, and on no lane or bank
    for stage in ("west", "east"):
        flops = stage_flops(design, stage)
        check.expect(len(flops) == PASS_BITS, f"{stage} pass-through stage has {len(flops)} placed flops")
        far = 0
        covered = 0
        for component in flops.values():
            box = placed_box(component, sizes, units)
            distance = box[2] - die[0] if stage == "west" else die[2] - box[0]
            far += distance > reach
            covered += any(overlaps(box, other) for other in list(lanes.values()) + banks)
        check.note(f"{stage} stage: {len(flops)} flops, {far} beyond {PASS_REACH:g} um of the edge, "
                   f"{covered} on a lane or bank")
        check.expect(far == 0, f"{far} {stage} stage flops beyond {PASS_REACH:g} um of the {stage} edge")
        check.expect(covered == 0, f"{covered} {stage} stage flops on a lane or bank")


def check_top_pins(check, design, lanes, directions):
    units = design["units"]
    die = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    counts = collections.Counter()
    for name, pin in sorted(signals.items()):
        side = next((side for side, pattern in TOP_PIN_SIDES if re.fullmatch(pattern, name)), None)
        if not check.expect(side is not None, f"port {name} belongs to no interface"):
            continue
        counts[side] += 1
        if not check.expect(pin["at"] is not None and pin["layers"], f"port {name} is not placed"):
            continue
        x, y = pin["at"]
        edge = {"north": die[3] - y, "south": y - die[1], "west": x - die[0], "east": die[2] - x}
        check.expect(edge[side] <= units, f"port {name} is not on the {side} edge")
        layer = pin["layers"][0]
        if side in ("north", "south"):
            check.expect(pin["layers"] == ["M7"], f"port {name} is on {layer}, not M7")
        else:
            check.expect(len(set(pin["layers"])) == 1 and directions.get(layer) == "HORIZONTAL"
                         and metal(layer) <= SIGNAL_TOP["top"], f"port {name} is on {layer}, not a horizontal layer up to M7")
        match = re.fullmatch(r"tone_data\[(\d+)\]|tone_(?:valid|last)\[(\d+)\]", name)
        if match:
            lane = int(match.group(1)) // 64 if match.group(1) else int(match.group(2))
            column = lanes[lane % 4]
            check.expect(column[0] <= x <= column[2], f"port {name} is not over the column of lane {lane}")
    for side, _ in TOP_PIN_SIDES:
        check.note(f"{counts[side]} ports on the {side} edge")
        check.expect(counts[side] > 0, f"no port on the {side} edge")
    channel = (lanes[1][2], lanes[2][0])
    for name in ("core_clk", "fh_clk0", "fh_clk1"):
        pin = signals.get(name)
        check.expect(pin and pin["at"] and channel[0] <= pin["at"][0] <= channel[1],
                     f"{name} is not at the central channel")


def check_top(check, args, settings, design, sizes, pin_sides, directions, tech_vias):
    build = args.build
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])

    print("floorplan: outline")
    check_outline(check, design, args.level, settings)
    die = design["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    check.note(f"outline {ratio:.3f}:1")
    check.expect(OUTLINE_RATIO[0] <= ratio <= OUTLINE_RATIO[1],
                 f"outline {ratio:.3f}:1 is not within {OUTLINE_RATIO[0]:g} to {OUTLINE_RATIO[1]:g}")

    print("floorplan: lanes and channels")
    lanes = check_top_lanes(check, design, sizes, f"prach_{layout_text.lane_level(args.level)}")
    if lanes is None:
        return

    print("floorplan: accumulation banks")
    banks = check_top_banks(check, design, sizes, pin_sides, lanes)

    print("floorplan: keep-outs")
    cut = design if design["rows"] else read_def(os.path.join(build, "3_pdn.def"))
    check_rows(check, cut, banks, halo_x, halo_y)
    check_rows(check, cut, list(lanes.values()), 0.0, 0.0)

    # Detailed placement drops the fences, so they are read from the last stage that has them
    print("floorplan: pass-through fences")
    fenced = design
    if not design["regions"]:
        fenced = read_def(os.path.join(build, "6_scan_stitch.def"))
    check_fences(check, design, fenced, sizes, lanes, banks)

    print("floorplan: ports")
    check_top_pins(check, design, lanes, directions)
    check_supply_pins(check, design, "top")

    print("floorplan: layers")
    check_layers(check, "top", settings, design, directions, tech_vias, args.routed)
    print("floorplan: the top's scan chains are traced by the scan shift run, not here")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=layout_text.LEVELS)
    parser.add_argument("--build", required=True, help="the level's build folder, for the earlier stages")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--design", help="placed or routed DEF; default the latest placement in the build folder")
    parser.add_argument("--routed", action="store_true", help="the design must hold routed signal wiring")
    args = parser.parse_args()
    name = f"floorplan_{args.level}" + ("_routed" if args.routed else "")

    base = layout_text.base_level(args.level)
    lane = layout_text.lane_level(args.level)
    lane_design = f"prach_{lane}"

    try:
        settings = read_settings(args.settings)
        lefs = layout_text.kit_lefs()
        lane_lef = os.path.join(args.build, "..", lane, f"{lane_design}.lef")
        if base == "top" and os.path.exists(lane_lef):
            lefs.append(lane_lef)
        sizes, pin_sides = read_lef_sizes(lefs)
        if base == "top":
            if lane_design in sizes:
                print(f"{name}: lane abstract {lane_lef}")
            sizes.setdefault(lane_design, OUTLINES[lane])
            pin_sides.setdefault(lane_design, "left")
        directions, tech_vias = read_tech(TECH_LEF)

        design_path = args.design
        if not design_path:
            for stage in ("7_detail_place", "6_scan_stitch", "5_global_place"):
                design_path = os.path.join(args.build, f"{stage}.def")
                if os.path.exists(design_path):
                    break
        print(f"{name}: checking {design_path}")
        design = read_def(design_path)
        missing = sorted({c[0] for c in design["components"].values()} - set(sizes))
        if missing:
            raise layout_text.InputError(f"no size for {', '.join(missing[:5])}")
        if base == "top":
            abstract = sizes[lane_design]
            if abs(abstract[0] - OUTLINES[lane][0]) > 0.0005 or abs(abstract[1] - OUTLINES[lane][1]) > 0.0005:
                print(f"FAIL lane abstract {abstract[0]} x {abstract[1]} um is not the frozen lane outline")
                return layout_text.verdict(name, False, "lane_abstract", 0)

        check = Check()
        if base == "lane":
            check_lane(check, args, settings, design, sizes, pin_sides, directions, tech_vias)
        else:
            check_top(check, args, settings, design, sizes, pin_sides, directions, tech_vias)
    except (OSError, layout_text.InputError, KeyError, AttributeError, ValueError) as error:
        return layout_text.fail_unread(name, f"{type(error).__name__} {error}")

    print(f"{name}: {check.faults} faults")
    return layout_text.verdict(name, check.faults == 0, check.faults, 0)


if __name__ == "__main__":
    sys.exit(main())
