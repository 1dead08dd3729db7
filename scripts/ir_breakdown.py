#!/usr/bin/env python3
# IR drop breakdown

import argparse
import heapq
import math
import re
import sys
import tomllib
from collections import defaultdict

import pandas as pd

# Sheet resistance (ohm/square) and cut resistance (ohm/cut) as the sign-off IR step sets them
# for the kit; the script reads them from the step's own log of the run when given.
LAYER_OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.38,
              "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT_OHMS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2,
            "V8": 6.3}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def fail(message):
    print(f"ir_breakdown: FAIL: {message}")
    sys.exit(1)


def read_ohms(tcl_path):
    """Take the layer and cut resistances from the IR step's script, if it is there."""
    try:
        text = open(tcl_path).read(4_000_000)
    except OSError:
        return False
    match = re.search(r'set ::so::ohms \[list ([^\]]*)\]', text)
    if not match:
        return False
    items = re.findall(r'"([^"]*)"', match.group(1))
    for name, value in zip(items[0::2], items[1::2]):
        if name in LAYER_OHMS:
            LAYER_OHMS[name] = float(value)
        elif name in CUT_OHMS:
            CUT_OHMS[name] = float(value)
    return True


def read_def(path, net):
    """Special wires of the net (layer, box) and its vias (point, cuts, lower layer)."""
    units = 1000.0
    vias = {}
    wires = defaultdict(list)
    via_places = defaultdict(list)
    blocks = []
    section = None
    current_net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("VIAS "):
                section = "vias"
            elif stripped.startswith("END VIAS"):
                section = None
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("END COMPONENTS"):
                section = None
            elif stripped.startswith("SPECIALNETS"):
                section = "specialnets"
            elif stripped.startswith("END SPECIALNETS"):
                section = None
            elif section == "vias" and stripped.startswith("- "):
                name = stripped.split()[1]
                layers = re.search(r"LAYERS (\S+) (\S+) (\S+)", stripped)
                rowcol = re.search(r"ROWCOL (\d+) (\d+)", stripped)
                cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                if layers:
                    vias[name] = (layers.group(1), layers.group(3), cuts)
            elif section == "components" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if match:
                    blocks.append((match.group(1), match.group(2), float(match.group(3)) / units,
                                   float(match.group(4)) / units, match.group(5)))
            elif section == "specialnets":
                if stripped.startswith("- "):
                    current_net = stripped.split()[1]
                    continue
                if current_net != net:
                    continue
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) .*?\( (\d+) (\d+) \)(?: \( (\S+) (\S+) \))?(?: (\S+))?",
                                  stripped)
                if not match:
                    continue
                layer, width = match.group(1), float(match.group(2)) / units
                x0, y0 = float(match.group(3)) / units, float(match.group(4)) / units
                if match.group(5) is not None:
                    x1 = x0 if match.group(5) == "*" else float(match.group(5)) / units
                    y1 = y0 if match.group(6) == "*" else float(match.group(6)) / units
                    if width > 0:
                        wires[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), width))
                via = match.group(7)
                if via in vias:
                    via_places[vias[via][0]].append((x0, y0, vias[via][2]))
    return units, wires, via_places, blocks


def read_block_pins(lef_path, net):
    """The hardened block's supply pin rectangles on its own origin."""
    pins = []
    in_pin = False
    layer = None
    size = None
    with open(lef_path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("SIZE ") and size is None:
                parts = stripped.split()
                size = (float(parts[1]), float(parts[3]))
            if stripped == f"PIN {net}":
                in_pin = True
            elif in_pin and stripped == f"END {net}":
                in_pin = False
            elif in_pin and stripped.startswith("LAYER "):
                layer = stripped.split()[1]
            elif in_pin and stripped.startswith("RECT "):
                values = [float(v) for v in stripped.replace(";", "").split()[1:5]]
                pins.append((layer, *values))
    return size, pins


class WidthIndex:
    """Width of the net's special wire under a point on a layer, by a coarse grid of buckets."""

    def __init__(self, wires, bucket=10.0):
        self.bucket = bucket
        self.index = defaultdict(list)
        for layer, boxes in wires.items():
            for box in boxes:
                x0, y0, x1, y1, width = box
                half = width / 2
                for bx in range(int((x0 - half) // bucket), int((x1 + half) // bucket) + 1):
                    for by in range(int((y0 - half) // bucket), int((y1 + half) // bucket) + 1):
                        self.index[(layer, bx, by)].append(box)

    def width(self, layer, x, y):
        best = None
        for x0, y0, x1, y1, width in self.index.get((layer, int(x // self.bucket), int(y // self.bucket)), ()):
            half = width / 2 + 1e-3
            if x0 - half <= x <= x1 + half and y0 - half <= y <= y1 + half:
                best = width if best is None else max(best, width)
        return best


def main():
    parser = argparse.ArgumentParser(description="Break a static IR-drop solution down by path segment")
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--net", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF")
    parser.add_argument("--sources", required=True, help="TOML with [power] sources.NET")
    parser.add_argument("--block-lef", required=True, help="the hardened block's LEF")
    parser.add_argument("--block-master", default="prach_lane")
    parser.add_argument("--default-width", default="M1=0.018,M2=0.018,M3=0.072,M4=0.096,M5=0.12,M6=0.288",
                        help="widths for wires that the DEF's special wires do not cover (block pins, via stacks)")
    parser.add_argument("--tolerance", type=float, default=0.15,
                        help="largest allowed relative difference of the worst cell's drop from the solver's")
    parser.add_argument("--out", help="write the report here as well")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    stem = f"{args.ir}/{args.net}"
    have_ohms = read_ohms(f"{stem}.tcl")
    units, wires, via_places, blocks = read_def(args.def_path, args.net)
    if not wires:
        fail(f"no special wires of {args.net} in {args.def_path}")
    widths = WidthIndex(wires)
    defaults = {k: float(v) for k, v in (item.split("=") for item in args.default_width.split(","))}
    cut_index = defaultdict(list)
    for lower, places in via_places.items():
        for x, y, cuts in places:
            cut_index[(lower, int(x // 2), int(y // 2))].append((x, y, cuts))

    with open(args.sources, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"][args.net]
    size, pins = read_block_pins(args.block_lef, args.net)
    if not pins:
        fail(f"no {args.net} pins in {args.block_lef}")

    current = pd.read_csv(f"{stem}.current.csv")
    voltage = pd.read_csv(f"{stem}.voltage.csv")
    if len(current) == 0 or len(voltage) == 0:
        fail("empty current or voltage file")
    supply = None
    log = open(f"{stem}.log").read() if have_ohms else ""
    match = re.search(r"Supply voltage\s*:\s*(\S+)", log)
    supply = float(match.group(1)) if match else None
    match = re.search(r"Worstcase IR drop\s*:\s*(\S+)", log)
    reported_worst = float(match.group(1)) if match else None

    cols = list(current.columns)
    layer0, x0, y0, layer1, x1, y1, amps = (current[c].to_numpy() for c in cols)
    keys = {}

    def node(layer, x, y):
        key = (str(layer), round(float(x), 4), round(float(y), 4))
        index = keys.get(key)
        if index is None:
            index = keys[key] = len(keys)
        return index

    edges_from = []
    missing_width = defaultdict(int)
    missing_cuts = defaultdict(int)
    edge_info = []
    for i in range(len(current)):
        a = node(layer0[i], x0[i], y0[i])
        b = node(layer1[i], x1[i], y1[i])
        if layer0[i] == layer1[i]:
            layer = layer0[i]
            length = abs(x1[i] - x0[i]) + abs(y1[i] - y0[i])
            width = widths.width(layer, (x0[i] + x1[i]) / 2, (y0[i] + y1[i]) / 2)
            if width is None:
                width = defaults.get(layer)
                missing_width[layer] += 1
                if width is None:
                    fail(f"no width for a {layer} wire at ({x0[i]}, {y0[i]})")
            ohms = LAYER_OHMS[layer] * length / width
            kind = layer
        else:
            low, high = sorted((layer0[i], layer1[i]), key=LAYERS.index)
            cut = "V" + low[1:]
            cuts = None
            px, py = (x0[i], y0[i]) if layer0[i] == low else (x1[i], y1[i])
            qx, qy = (x1[i], y1[i]) if layer0[i] == low else (x0[i], y0[i])
            best = None
            for cx, cy in ((px, py), (qx, qy)):
                for bx in (int(cx // 2) - 1, int(cx // 2), int(cx // 2) + 1):
                    for by in (int(cy // 2) - 1, int(cy // 2), int(cy // 2) + 1):
                        for vx, vy, vc in cut_index.get((low, bx, by), ()):
                            distance = abs(vx - cx) + abs(vy - cy)
                            if best is None or distance < best[0]:
                                best = (distance, vc)
            if best is not None and best[0] < 1.5:
                cuts = best[1]
            else:
                cuts = 1
                missing_cuts[cut] += 1
            ohms = CUT_OHMS[cut] / cuts
            kind = cut
        edge_info.append((a, b, float(amps[i]), ohms, kind))

    count = len(keys)
    adjacency = [[] for _ in range(count)]
    for index, (a, b, amp, ohms, kind) in enumerate(edge_info):
        drop = abs(amp) * ohms
        adjacency[a].append((b, drop, index))
        adjacency[b].append((a, drop, index))

    # Feed points: the nodes inside the 1.8 um boxes at each source point, as the IR step draws them
    source_nodes = set()
    by_layer = defaultdict(list)
    for (klayer, kx, ky), index in keys.items():
        if klayer in {s[0] for s in sources}:
            by_layer[klayer].append((kx, ky, index))
    for layer, sx, sy in sources:
        for kx, ky, index in by_layer[layer]:
            if abs(kx - sx) <= 0.9 + 1e-3 and abs(ky - sy) <= 0.9 + 1e-3:
                source_nodes.add(index)
    if not source_nodes:
        fail("no grid node lies at any feed point")

    drop = [math.inf] * count
    via = [-1] * count
    heap = []
    for index in source_nodes:
        drop[index] = 0.0
        heap.append((0.0, index))
    heapq.heapify(heap)
    while heap:
        value, index = heapq.heappop(heap)
        if value > drop[index]:
            continue
        for other, step, edge in adjacency[index]:
            candidate = value + step
            if candidate < drop[other]:
                drop[other] = candidate
                via[other] = edge
                heapq.heappush(heap, (candidate, other))
    unreached = sum(1 for value in drop if value == math.inf)

    names = {index: key for key, index in keys.items()}

    # Walk up the steepest rise. The node drops come from the least sum of |I R| from the feed
    # points, which equals the drop along any path that follows the current.
    def path_of(index):
        segments = []
        while index not in source_nodes:
            best = None
            for other, step, edge in adjacency[index]:
                if drop[other] < drop[index] and (best is None or drop[other] < drop[best[0]]):
                    best = (other, edge)
            if best is None:
                break
            other, edge = best
            a, b, amp, ohms, kind = edge_info[edge]
            segments.append((kind, drop[index] - drop[other], amp, ohms, names[other], names[index]))
            index = other
        return segments

    def split(segments):
        classes = defaultdict(float)
        for kind, value, *_ in segments:
            classes[kind] += value
        return classes

    say(f"IR breakdown of {args.net} from {stem}.current.csv ({len(current)} resistors, {count} nodes, "
        f"{len(source_nodes)} feed nodes, {unreached} unreached)")
    say(f"resistances: {'from the IR step script' if have_ohms else 'built-in kit values'}; "
        f"wires without a special wire under them took default widths: "
        f"{dict(missing_width) if missing_width else 'none'}; vias without a placed array took one cut: "
        f"{dict(missing_cuts) if missing_cuts else 'none'}")

    # Check the resistances: each instance's voltage against its node's solved drop
    terminals = voltage[voltage.columns[0]].astype(str)
    layer_col, x_col, y_col, v_col = voltage.columns[2], voltage.columns[3], voltage.columns[4], voltage.columns[5]
    vmin = voltage[v_col].min()
    vmax = voltage[v_col].max()
    ground = args.net.upper().startswith("VSS") or (supply is not None and vmax < supply / 2)
    inst_drop = (voltage[v_col] if ground else (supply - voltage[v_col]))
    worst_row = voltage.loc[inst_drop.idxmax()]
    say(f"IR step: worst instance {worst_row.iloc[0]} at ({worst_row[x_col]}, {worst_row[y_col]}), "
        f"{inst_drop.max() * 1e3:.2f} mV; log's worst {reported_worst * 1e3 if reported_worst else float('nan'):.2f} mV")

    # The hardened blocks: where their current enters
    block_names = [b for b in blocks if b[1] == args.block_master]
    block_voltages = voltage[terminals.str.match(r".*u_lane$")]
    say("")
    say(f"Hardened blocks ({args.block_master}, {len(pins)} {args.net} pins in its LEF on "
        f"{sorted({p[0] for p in pins})}, each {pins[0][3] - pins[0][1]:.3f} x {pins[0][4] - pins[0][2]:.3f} um):")
    worst_block = None
    block_gaps = []
    for name, master, bx, by, orient in block_names:
        w, h = size
        inside = [(k, i) for k, i in keys.items()
                  if k[0] == pins[0][0] and bx + 0.5 < k[1] < bx + w - 0.5 and by + 0.5 < k[2] < by + h - 0.5]
        # Entry nodes: the block's pin nodes whose drop is largest on each pin row
        rows = defaultdict(list)
        for k, i in inside:
            rows[k[2]].append((drop[i], k, i))
        entry = [max(r) for r in rows.values()]
        if not entry:
            fail(f"no {pins[0][0]} nodes over {name}")
        xs = sorted({e[1][1] for e in entry})
        worst = max(entry)
        reported = block_voltages[block_voltages[block_voltages.columns[0]].astype(str).str.replace("\\", "") ==
                                  name.replace("\\", "")]
        if len(reported):
            value = float(reported.iloc[0][v_col])
            step_drop = value if ground else supply - value
            block_gaps.append(abs(worst[0] - step_drop) / max(step_drop, 1e-6))
            say(f"  {name}: IR step {step_drop * 1e3:.2f} mV, solved {worst[0] * 1e3:.2f} mV")
        say(f"  {name} at ({bx:.3f}, {by:.3f}) {orient}: {len(entry)} pin rows; worst node on each at "
            f"x = {', '.join(f'{x:.3f}' for x in xs)} um; worst {worst[0] * 1e3:.2f} mV at {worst[1]}")
        if worst_block is None or worst[0] > worst_block[0]:
            worst_block = (worst[0], worst[2], name, bx, by)

    say("")
    if worst_block is None:
        fail("no hardened block found in the DEF")
    segments = path_of(worst_block[1])
    classes = split(segments)
    total = sum(classes.values())
    say(f"Worst block node {names[worst_block[1]]} in {worst_block[2]}: {total * 1e3:.2f} mV from the feed point")
    for kind in ["M9", "V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5", "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1"]:
        if kind in classes:
            say(f"  {kind:3s} {classes[kind] * 1e3:7.2f} mV  {100 * classes[kind] / total:5.1f}%")
    say("  path, feed point first:")
    for kind, value, amp, ohms, a, b in reversed(segments):
        say(f"    {kind:3s} {a[0]}({a[1]:.3f},{a[2]:.3f}) -> {b[0]}({b[1]:.3f},{b[2]:.3f}) "
            f"I {abs(amp) * 1e3:6.3f} mA R {ohms:7.4f} ohm  {value * 1e3:6.3f} mV")

    # The worst standard cell node: the M1 node with the largest drop outside the blocks
    def in_block(x, y):
        for name, master, bx, by, orient in block_names:
            if bx <= x <= bx + size[0] and by <= y <= by + size[1]:
                return True
        return False
    worst_cell = None
    for (klayer, kx, ky), index in keys.items():
        if klayer == "M1" and drop[index] < math.inf and not in_block(kx, ky):
            if worst_cell is None or drop[index] > worst_cell[0]:
                worst_cell = (drop[index], index)
    say("")
    if worst_cell:
        segments = path_of(worst_cell[1])
        classes = split(segments)
        total = sum(classes.values())
        say(f"Worst standard-cell node {names[worst_cell[1]]}: {total * 1e3:.2f} mV from the feed point")
        for kind in ["M9", "V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5", "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1"]:
            if kind in classes:
                say(f"  {kind:3s} {classes[kind] * 1e3:7.2f} mV  {100 * classes[kind] / total:5.1f}%")

    # Compare the solved drops with the IR step's: each block, and the worst cells' nodes
    say("")
    cell_gap = 0.0
    compared = 0
    m1 = {(k[1], k[2]): i for k, i in keys.items() if k[0] == "M1"}
    sample = voltage.assign(d=inst_drop).nlargest(200, "d")
    for _, row in sample.iterrows():
        index = m1.get((round(row[x_col], 4), round(row[y_col], 4)))
        if index is None or drop[index] == math.inf:
            continue
        compared += 1
        cell_gap = max(cell_gap, abs(drop[index] - row["d"]) / max(row["d"], 1e-6))
    worst_gap = max(block_gaps) if block_gaps else math.inf
    say(f"Check: {len(block_gaps)} blocks compared, largest relative gap {100 * worst_gap:.1f}% "
        f"(tolerance {100 * args.tolerance:.0f}%); {compared} of the 200 worst cell nodes, largest gap "
        f"{100 * cell_gap:.1f}% (not judged: M1 rails and V1 arrays are approximated)")

    # M7 straps over each block: the largest current that each carries
    say("")
    say("M7 straps over each block (largest branch current along each):")
    for name, master, bx, by, orient in block_names:
        straps = defaultdict(float)
        for a, b, amp, ohms, kind in edge_info:
            if kind != "M7":
                continue
            ka = names[a]
            if bx <= ka[1] <= bx + size[0] and by <= ka[2] <= by + size[1]:
                straps[ka[1]] = max(straps[ka[1]], abs(amp))
        say(f"  {name}: " + ", ".join(f"x {x:.2f}: {value * 1e3:.2f} mA" for x, value in sorted(straps.items())))

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if not block_gaps:
        fail("no block's voltage could be compared")
    if worst_gap > args.tolerance:
        fail(f"solved drops differ from the IR step's by {100 * worst_gap:.1f}%: resistances are off")
    print("ir_breakdown: PASS")


if __name__ == "__main__":
    main()
