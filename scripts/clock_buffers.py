#!/usr/bin/env python3
"""Cells of each clock tree in a final DEF"""

import argparse
import collections
import csv
import re
import sys

import layout_text

CLOCKS = {
    "lane": ["core_clk", "fh_clk", "ring_clk"],
    "top": ["core_clk", "fh_clk0", "fh_clk1", "ring_clk", "scan_clk"],
}

# The tree builder names every buffer it inserts clkbuf_<level>_<index>_<net> or clkbuf_leaf_<index>_<net>
TREE_NAME = re.compile(r"^clkbuf_")
BUFFER_MASTER = re.compile(r"^(BUF|HB\d|CKBUF)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER_MASTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
GATE_MASTER = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)\w*_ASAP7_75t_(L|R|SL)$")
SRAM_MASTER = re.compile(r"^fakeram")

CLASSES = [
    ("tree_buffers", "buffers that the tree builder inserted (named clkbuf_)"),
    ("tree_inverters", "inverters that the tree builder inserted (named clkbuf_)"),
    ("other_buffers", "other buffers on clock nets: root buffers, repair, port and branch buffers"),
    ("other_inverters", "other inverters on clock nets"),
    ("register_gates", "clock gates that drive registers or further gates"),
    ("sram_gates", "clock gates that drive an SRAM clock pin and nothing else"),
    ("logic", "other logic on the clock path, such as the root multiplexers"),
    ("register_sinks", "clock pins of registers and latches"),
    ("sram_sinks", "clock pins of SRAMs"),
    ("block_sinks", "clock pins of hardened blocks (the lanes at the top)"),
    ("data_sinks", "data or enable pins that a clock net reaches, walked no further"),
]


def read_def_nets(path):
    """Return components {name: master}, pins {port: (net, direction)} and nets {net: [(instance, pin)]}."""
    components = {}
    pins = {}
    nets = {}
    declared = {}
    section = None
    words = []
    with layout_text.open_text(path) as text:
        for number, line in enumerate(text, 1):
            if section is None:
                match = re.match(r"^(COMPONENTS|PINS|NETS)\s+(\d+)\s*;", line)
                if match:
                    section = match.group(1)
                    declared[section] = int(match.group(2))
                    words = []
                continue
            if line.startswith(f"END {section}"):
                if words:
                    raise layout_text.InputError(f"{path}:{number}: {section} entry without ';' before END {section}")
                section = None
                continue

            # Gather an entry's words up to its closing semicolon, and skip a net's routing
            if not (section == "NETS" and "+" in words):
                words += line.replace(";", " ; ").split()
            elif ";" in line:
                words.append(";")
            if ";" not in line:
                continue
            entry = words[:words.index(";")]
            words = words[words.index(";") + 1:]
            if len(entry) < 2 or entry[0] != "-":
                raise layout_text.InputError(f"{path}:{number}: unreadable {section} entry '{' '.join(entry)[:80]}'")
            name = entry[1]

            if section == "COMPONENTS":
                if len(entry) < 3:
                    raise layout_text.InputError(f"{path}:{number}: component {name} has no master")
                components[name] = entry[2]
            elif section == "PINS":
                net = entry[entry.index("NET") + 1] if "NET" in entry else None
                direction = entry[entry.index("DIRECTION") + 1] if "DIRECTION" in entry else None
                if net is None:
                    raise layout_text.InputError(f"{path}:{number}: pin {name} has no NET")
                pins[name] = (net, direction)
            else:
                nets[name] = connections(entry[2:], path, number, name)

    if section is not None:
        raise layout_text.InputError(f"{path} ends inside its {section} section")
    for key, store in (("COMPONENTS", components), ("PINS", pins), ("NETS", nets)):
        if key not in declared:
            raise layout_text.InputError(f"{path} has no {key} section")
        if len(store) != declared[key]:
            raise layout_text.InputError(f"{path} declares {declared[key]} {key} and holds {len(store)}")
    return components, pins, nets


def connections(words, path, number, net):
    """The ( instance pin ) pairs at the start of a net entry, up to its first property."""
    pairs = []
    index = 0
    while index < len(words) and words[index] != "+":
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise layout_text.InputError(f"{path}:{number}: unreadable connection in net {net}: '{' '.join(words[index:index + 4])}'")
        pairs.append((words[index + 1], words[index + 2]))
        index += 4
    return pairs


def read_lef_pins(paths):
    """Return {macro: (class, {pin: (direction, use)})} of the LEF files."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with layout_text.open_text(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    macros[macro] = ["", {}]
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and len(words) > 1:
                    macros[macro][0] = words[1]
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macros[macro][1][pin] = ["", ""]
                elif pin and words[0] == "DIRECTION" and len(words) > 1:
                    macros[macro][1][pin][0] = words[1]
                elif pin and words[0] == "USE" and len(words) > 1:
                    macros[macro][1][pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not macros:
        raise layout_text.InputError(f"no MACRO in {', '.join(paths)}")
    return macros


def kind_of(master, macro):
    """The part that a cell plays when a clock net reaches one of its inputs."""
    cell_class, pins = macro
    if cell_class == "BLOCK":
        return "sram" if SRAM_MASTER.match(master) else "block"
    if GATE_MASTER.match(master):
        return "gate"
    if REGISTER_MASTER.match(master) or any(use == "CLOCK" for _, use in pins.values()):
        return "register"
    if BUFFER_MASTER.match(master):
        return "buffer"
    if INVERTER_MASTER.match(master):
        return "inverter"
    return "logic"


class Walker:
    def __init__(self, components, nets, macros):
        self.components = components
        self.nets = nets
        self.macros = macros
        self.pins_of = collections.defaultdict(list)
        for net, pairs in nets.items():
            for instance, pin in pairs:
                if instance != "PIN":
                    self.pins_of[instance].append((pin, net))

    def macro(self, instance, net):
        master = self.components.get(instance)
        if master is None:
            raise layout_text.InputError(f"net {net} names {instance}, which COMPONENTS does not hold")
        if master not in self.macros:
            raise layout_text.InputError(f"no LEF macro for {master} ({instance} on clock net {net})")
        return master, self.macros[master]

    def direction(self, instance, pin, net):
        master, macro = self.macro(instance, net)
        if pin not in macro[1]:
            raise layout_text.InputError(f"{master} has no pin {pin} in its LEF ({instance} on clock net {net})")
        return macro[1][pin][0]

    def walk(self, start):
        """Cells and sinks reached from a net through buffers, inverters, gates and logic.

        Returns {instance: kind} of the cells passed through, a Counter of sink pins by class,
        {(instance, pin): class} of those pins and the nets visited."""
        cells = {}
        sinks = collections.Counter()
        sink_pins = {}
        visited = set()
        pending = [start]
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for instance, pin in self.nets[net]:
                if instance == "PIN" or self.direction(instance, pin, net) != "INPUT":
                    continue
                master, macro = self.macro(instance, net)
                kind = kind_of(master, macro)
                if kind in ("sram", "block", "register"):
                    clocked = macro[1][pin][1] == "CLOCK" or kind != "register"
                    sink_kind = f"{kind}_sinks" if clocked else "data_sinks"
                    sinks[sink_kind] += 1
                    sink_pins[(instance, pin)] = sink_kind
                    continue
                if kind == "gate" and pin != "CLK":
                    sinks["data_sinks"] += 1
                    sink_pins[(instance, pin)] = "data_sinks"
                    continue
                cells[instance] = kind
                for out_pin, out_net in self.pins_of[instance]:
                    if out_net != net and self.direction(instance, out_pin, out_net) == "OUTPUT":
                        pending.append(out_net)
        return cells, sinks, sink_pins, visited


def gate_drives_sram_only(walker, gate):
    """True when the gate's output reaches SRAM clock pins and nothing else."""
    loads = []
    for pin, net in walker.pins_of[gate]:
        if walker.direction(gate, pin, net) != "OUTPUT":
            continue
        for instance, load_pin in walker.nets[net]:
            if instance == "PIN" or instance == gate:
                continue
            loads.append(walker.components.get(instance, ""))
    return bool(loads) and all(SRAM_MASTER.match(master) for master in loads)


def classify(walker, cells):
    """Counts of the cells passed through, by class, with the masters of each class."""
    counts = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    for instance, kind in cells.items():
        master = walker.components[instance]
        tree = bool(TREE_NAME.match(instance.lstrip("\\")))
        if kind == "buffer":
            name = "tree_buffers" if tree else "other_buffers"
        elif kind == "inverter":
            name = "tree_inverters" if tree else "other_inverters"
        elif kind == "gate":
            name = "sram_gates" if gate_drives_sram_only(walker, instance) else "register_gates"
        else:
            name = "logic"
        counts[name] += 1
        masters[name][master] += 1
    return counts, masters


def other_prefix(instance):
    """A name's stem without its numbers, to group the buffers that the tree builder did not insert."""
    return re.sub(r"\d+", "N", instance.lstrip("\\"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["lane", "top", "lane_dual", "top_dual"])
    parser.add_argument("--design", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block (repeatable)")
    parser.add_argument("--clock", action="append", help="clock port to walk (repeatable), default every clock of the level")
    parser.add_argument("--csv", help="table of the counts to write")
    args = parser.parse_args()
    name = f"clock_buffers_{args.level}"
    clocks = args.clock or CLOCKS[args.level.removesuffix("_dual")]

    try:
        print(f"{name}: reading {args.design}")
        components, pins, nets = read_def_nets(args.design)
        print(f"{name}: {len(components)} components, {len(pins)} pins, {len(nets)} nets")
        lefs = layout_text.kit_lefs() + args.lef
        print(f"{name}: reading {len(lefs)} LEF files")
        macros = read_lef_pins(lefs)
        walker = Walker(components, nets, macros)

        # Walk each clock from its port
        reached = {}
        for clock in clocks:
            if clock not in pins:
                raise layout_text.InputError(f"no clock port {clock} in the PINS of {args.design}")
            net, direction = pins[clock]
            if direction != "INPUT":
                raise layout_text.InputError(f"clock port {clock} is {direction}, not INPUT")
            if net not in nets or ("PIN", clock) not in nets[net]:
                raise layout_text.InputError(f"clock port {clock} is on no net of the NETS section")
            print(f"{name}: walking {clock} from net {net}")
            reached[clock] = walker.walk(net)
    except (layout_text.InputError, OSError) as error:
        print(f"{name}: ERROR {error}")
        return 1

    # Find which clocks reach each cell, so that shared cells are told apart
    owners = collections.defaultdict(set)
    for clock, (cells, _, sink_pins, _) in reached.items():
        for instance in cells:
            owners[instance].add(clock)
        for key in sink_pins:
            owners[key].add(clock)

    rows = []
    for clock in clocks:
        cells, sinks, sink_pins, visited = reached[clock]
        counts, masters = classify(walker, cells)
        own_cells = {instance: kind for instance, kind in cells.items() if owners[instance] == {clock}}
        own_counts, _ = classify(walker, own_cells)
        own_sinks = collections.Counter(kind for key, kind in sink_pins.items() if owners[key] == {clock})
        shared = sorted(set().union(*(owners[instance] for instance in cells)) - {clock}) if cells else []
        print(f"{name}: {clock}: {len(visited)} nets, {len(cells)} cells, {sum(sinks.values())} sink pins"
              + (f", shared with {', '.join(shared)}" if shared else ""))
        for key, _ in CLASSES:
            total = sinks[key] if key.endswith("sinks") else counts[key]
            own = own_sinks[key] if key.endswith("sinks") else own_counts[key]
            rows.append({"level": args.level, "clock": clock, "class": key, "reached": total, "own": own})
            if total:
                detail = ", ".join(f"{count} {master}" for master, count in sorted(masters[key].items()))
                print(f"{name}:   {key:16s} {total:6d} reached, {own:6d} own" + (f"  ({detail})" if detail else ""))
        others = collections.Counter(other_prefix(instance) for instance, kind in cells.items()
                                     if kind in ("buffer", "inverter") and not TREE_NAME.match(instance.lstrip("\\")))
        for stem, count in sorted(others.items()):
            print(f"{name}:     other buffer names {stem}: {count}")

    # Print the table
    print(f"\n{'class':16s} " + " ".join(f"{clock:>17s}" for clock in clocks))
    for key, _ in CLASSES:
        cells = [next(row for row in rows if row["clock"] == clock and row["class"] == key) for clock in clocks]
        print(f"{key:16s} " + " ".join(f"{row['reached']:8d} ({row['own']:6d})" for row in cells))
    print("\nEach figure counts the cells (or sink pins) reached from the clock's port, and in brackets")
    print("those that no other listed clock reaches. Classes:")
    for key, meaning in CLASSES:
        print(f"  {key}: {meaning}")

    if args.csv:
        with open(args.csv, "w", newline="") as table:
            table.write(f"# Written by scripts/clock_buffers.py from {args.design}\n")
            writer = csv.DictWriter(table, fieldnames=["level", "clock", "class", "reached", "own"])
            writer.writeheader()
            writer.writerows(rows)
        print(f"{name}: wrote {args.csv}")
    print(f"{name}: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
