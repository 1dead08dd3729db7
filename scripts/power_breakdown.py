#!/usr/bin/env python3
"""Power of a level by class and by unit"""

import argparse
import collections
import csv
import glob
import json
import os
import re
import statistics
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_cells  # noqa: E402

LIBRARY_DIR = unit_cells.LIBRARY_DIR
BLOCK = unit_cells.BLOCK
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(L|R|SL)$")

# Cells that the layout adds, by the names that the flow gives them
ADDED = [
    ("clock tree buffers", re.compile(r"^(clkbuf_|clkload|sram_clock_(buffer|delay)_|\w+_root$)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repeaters on long nets", re.compile(r"^(rebuffer|load_slew|max_length|split|wire)\d+$")),
    ("port buffers", re.compile(r"^((input|output)\d+|\w+_port_buffer\d*)$")),
]
ANONYMOUS = re.compile(r"^(_|clockgate\$|remap\d)")

CLASSES = [
    "SRAMs, fixed share",
    "SRAMs, clock pins",
    "SRAMs, other pins and leakage",
    "clock tree buffers",
    "clock gates",
    "register clock pins",
    "registers, other",
    "combinational logic",
    "hold buffers",
    "repeaters on long nets",
    "port buffers",
    "lanes",
]

# The specification's estimate (section Power estimate), in mW, against the classes that it covers.
# The derivative's levels are set against the planned levels' estimate.
ESTIMATE = {
    "lane": [
        ("SRAMs", ["SRAMs, fixed share", "SRAMs, clock pins", "SRAMs, other pins and leakage"], 7.8),
        ("Register clocking", ["clock gates", "register clock pins"], 2.8),
        ("Clock tree buffers", ["clock tree buffers"], 1.0),
        ("Logic", ["registers, other", "combinational logic", "hold buffers", "repeaters on long nets",
                   "port buffers"], 2.8),
    ],
    "top": [
        ("SRAMs", ["SRAMs, fixed share", "SRAMs, clock pins", "SRAMs, other pins and leakage"], 19.2),
        ("Register clocking", ["clock gates", "register clock pins"], 3.9),
        ("Clock tree buffers", ["clock tree buffers"], 1.5),
        ("Logic and pass-through wires", ["registers, other", "combinational logic", "hold buffers",
                                          "repeaters on long nets", "port buffers"], 1.7 + 8.0),
        ("Lanes (eight at the lane's estimate)", ["lanes"], 8 * 15.0),
    ],
}

# The table's total must match the sign-off figure to this fraction
TOLERANCE = 0.002


class BreakdownError(Exception):
    pass


class PowerSizer(unit_cells.Sizer):
    def is_anonymous(self, name):
        return bool(ANONYMOUS.match(name)) or any(pattern.match(name) for _, pattern in ADDED)


def read_config(path):
    """The [power] table of a sign-off configuration and the files that it includes."""
    with open(path, "rb") as file:
        config = tomllib.load(file)
    power = dict(config.get("power", {}))
    included_files = config.get("include", [])
    for included in [included_files] if isinstance(included_files, str) else included_files:
        power.update(read_config(included))
    return power


def read_instances(path):
    """Return {instance: (cell, internal, switching, leakage)} in mW."""
    instances = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if reader.fieldnames != expected:
            raise BreakdownError(f"{path}: columns {reader.fieldnames}, expected {expected}")
        for row in reader:
            try:
                values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except (TypeError, ValueError):
                raise BreakdownError(f"{path}: unread row {row}") from None
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise BreakdownError(f"{path}: {row['instance']} has parts that do not add up to its total")
            instances[row["instance"]] = (row["cell"], *values[:3])
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return instances


def read_activity(path):
    """Return {instance: {pin: transitions per second}}."""
    activity = collections.defaultdict(dict)
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.match(line)
            if not match:
                raise BreakdownError(f"{path}: unread line {line[:80]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            instance, _, pin = name.rpartition(".")
            activity[instance or ""][pin if instance else name] = float(match.group(2))
    return activity


def sram_clock_energy(master):
    """Mean internal energy of an SRAM's clock pin per transition, in joules, from its Liberty."""
    paths = glob.glob(os.path.join(LIBRARY_DIR, f"{master}.lib"))
    if not paths:
        raise BreakdownError(f"no Liberty file of {master} in {LIBRARY_DIR}")
    capacitance = None
    voltage = None
    pin = None
    values = []
    scale = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
    with open(paths[0]) as text:
        for line in text:
            match = re.match(r"^\s*capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line)
            if match and match.group(2).lower() in scale:
                capacitance = float(match.group(1)) * scale[match.group(2).lower()]
            match = re.match(r'^\s*voltage_unit\s*:\s*"([\d.]+)V"', line)
            if match:
                voltage = float(match.group(1))
            match = re.match(r"^\s*(pin|bus)\s*\(\s*(\w+)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r'^\s*values\s*\(\s*"([^"]+)"', line)
            if match and pin == "clk":
                values += [float(value) for value in match.group(1).split(",")]
    if capacitance is None or voltage is None or not values:
        raise BreakdownError(f"{paths[0]}: no units or no internal energy on the clock pin")
    return statistics.mean(values) * capacitance * voltage * voltage


def sram_clock_share(name, master, internal, activity, energies):
    """The part of an SRAM's internal power, in mW, that its clock pin draws."""
    if master not in energies:
        energies[master] = sram_clock_energy(master)
    rate = activity.get(name, {}).get("clk")
    if rate is None:
        raise BreakdownError(f"no activity at {name}/clk")
    return min(internal, energies[master] * rate * 1e3)


def register_clock_energy(instances, activity):
    """Internal energy per clock transition of each register cell, from registers whose data
    and outputs never toggle in the workload, so that their internal power is clocking (the
    scan input's share with the scan enable low is left in)."""
    samples = collections.defaultdict(list)
    for name, (cell, internal, _, _) in instances.items():
        if not FLOP.match(cell):
            continue
        pins = activity.get(name, {})
        clock = pins.get("CLK", 0.0)
        if clock <= 0 or any(rate > 0 for pin, rate in pins.items() if pin not in ("CLK", "SI", "SE")):
            continue
        samples[cell].append(internal / clock)
    energy = {cell: statistics.median(values) for cell, values in samples.items()}
    if not energy:
        raise BreakdownError("no register with a toggling clock and idle data, to measure clocking from")
    return energy


def stem(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def class_of(name, cell):
    for label, pattern in ADDED:
        if pattern.match(name):
            return label
    if GATE.match(cell):
        return "clock gates"
    if FLOP.match(cell):
        return "registers"
    return "combinational logic"


def breakdown(level, signoff_dir, netlist, config, lane_report):
    """Return the level's figures, its rows by class and by unit, and notes."""
    with open(os.path.join(signoff_dir, "report.json")) as file:
        figures = json.load(file).get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise BreakdownError(f"{signoff_dir}/report.json: no figure {key}")
    print(f"power breakdown: prach_{level}, {figures['power_mw']:.2f} mW in {signoff_dir}/report.json")
    instances = read_instances(os.path.join(signoff_dir, "power", "instances.tsv"))
    activity = read_activity(os.path.join(signoff_dir, "activity", "activity.tcl"))
    fixed = read_config(config).get("macro_mw", {})
    print(f"power breakdown: {len(instances)} instances, activity of {len(activity)} instances")

    # Units from the netlist's names and connections
    cells = unit_cells.read_libraries()
    base = level.removesuffix("_dual")
    block = BLOCK + level[len(base):]
    module = unit_cells.read_netlist(netlist, f"prach_{level}")
    for name in list(module.instances):
        master = module.instances[name][0]
        if PHYSICAL.match(master):
            del module.instances[name]
    row_of = {key: row for row, keys in unit_cells.UNITS[base] for key in keys}
    row_of[unit_cells.SHARED] = unit_cells.SHARED
    units = PowerSizer(module, cells, block).attribute(f"prach_{base}", set(row_of))
    units = {name.lstrip("\\"): row_of[unit] for name, unit in units.items()}
    netlist_names = {name.lstrip("\\") for name in module.instances}

    clock_energy = register_clock_energy(instances, activity)
    fallback = statistics.median(clock_energy.values())
    by_stem = collections.defaultdict(list)
    for cell, value in clock_energy.items():
        by_stem[stem(cell)].append(value)

    classes = collections.OrderedDict((label, [0.0, 0.0, 0.0, 0.0]) for label in CLASSES)
    unit_rows = collections.OrderedDict((row, [0.0, 0.0, 0.0]) for row, _ in unit_cells.UNITS[base])
    for label, _ in ADDED:
        unit_rows[label] = [0.0, 0.0, 0.0]
    unit_rows[unit_cells.SHARED] = [0.0, 0.0, 0.0]
    served = collections.Counter()
    energies = {}
    estimated = 0
    lanes = 0
    for name, (cell, internal, switching, leakage) in instances.items():
        total = internal + switching + leakage
        if PHYSICAL.match(cell):
            if total:
                raise BreakdownError(f"{name}: physical cell {cell} draws {total} mW")
            continue
        if cell == block:
            lanes += 1
            continue
        if name not in netlist_names:
            raise BreakdownError(f"{name}: not in {netlist}")
        unit = units.get(name)
        match = unit_cells.SRAM.match(cell)
        if match:
            unit = row_of[unit_cells.unit_of(name, set(row_of)) or f"prach_{base}"]
            if cell not in fixed:
                raise BreakdownError(f"{cell}: no fixed share in the configuration's [power] macro_mw")
            clock = sram_clock_share(name, cell, internal, activity, energies)
            classes["SRAMs, fixed share"][3] += fixed[cell]
            classes["SRAMs, clock pins"][0] += clock
            classes["SRAMs, clock pins"][3] += clock
            rest = classes["SRAMs, other pins and leakage"]
            rest[0] += internal - clock
            rest[1] += switching
            rest[2] += leakage
            rest[3] += total - clock
            unit_rows[unit][1] += total
            unit_rows[unit][2] += fixed[cell]
            continue
        label = class_of(name, cell)
        if label == "registers":
            clock_pin = activity.get(name, {}).get("CLK", 0.0)
            energy = clock_energy.get(cell)
            if energy is None:
                energy = statistics.median(by_stem[stem(cell)]) if by_stem.get(stem(cell)) else fallback
                estimated += 1
            clock = min(internal, energy * clock_pin)
            classes["register clock pins"][0] += clock
            classes["register clock pins"][3] += clock
            rest = classes["registers, other"]
            rest[0] += internal - clock
            rest[1] += switching
            rest[2] += leakage
            rest[3] += total - clock
        else:
            row = classes[label]
            row[0] += internal
            row[1] += switching
            row[2] += leakage
            row[3] += total
        if unit is None:
            raise BreakdownError(f"{name}: no unit")
        if label in unit_rows:
            served[(label, unit)] += total
            unit_rows[label][0] += total
        else:
            unit_rows[unit][0] += total

    # The lanes at the top are what their own run drew, inside the top's macro figure
    notes = []
    if lanes:
        sram_total = sum(classes[label][3] for label in CLASSES[:3])
        lane_power = figures["macro_power_mw"] - sram_total
        if lane_report:
            with open(lane_report) as file:
                single = json.load(file).get("figures", {}).get("power_mw")
            if not isinstance(single, (int, float)):
                raise BreakdownError(f"{lane_report}: no figure power_mw")
            if abs(lane_power - lanes * single) > TOLERANCE * lane_power:
                raise BreakdownError(f"the lanes draw {lane_power:.2f} mW in the top's figures, "
                                     f"not {lanes} x {single:.2f} mW of the lane's own run")
        classes["lanes"][3] = lane_power
        unit_rows["lanes"] = [0.0, 0.0, 0.0, lane_power]
        notes.append(f"{lanes} lanes at {lane_power / lanes:.2f} mW each, their own run's figure")
    else:
        del classes["lanes"]
    if estimated:
        notes.append(f"{estimated} registers of cells without an idle instance take the clocking energy "
                     "of their cell's other thresholds or the median of all cells")

    total = sum(row[3] for row in classes.values())
    if abs(total - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        raise BreakdownError(f"the classes add up to {total:.3f} mW, sign-off reports {figures['power_mw']:.3f} mW")
    print(f"power breakdown: classes add up to {total:.2f} mW")
    return figures, classes, unit_rows, served, notes


def tables(level, figures, classes, unit_rows, served, notes, run):
    """Lines of the level's two list-tables."""
    lines = [f".. list-table:: ``prach_{level}`` by class, mW ({run})", "   :header-rows: 1",
             "   :widths: 40 15 15 15 15", "",
             "   * - Class", "     - Internal", "     - Switching", "     - Leakage", "     - Total"]
    for label, (internal, switching, leakage, total) in classes.items():
        if label in ("SRAMs, fixed share", "lanes"):
            lines += [f"   * - {label}", "     -", "     -", "     -", f"     - {total:.2f}"]
            continue
        lines += [f"   * - {label}", f"     - {internal:.2f}", f"     - {switching:.2f}", f"     - {leakage:.2f}",
                  f"     - {total:.2f}"]
    lines += ["   * - Total", f"     - {figures['internal_power_mw']:.2f}", f"     - {figures['switching_power_mw']:.2f}",
              f"     - {figures['leakage_power_mw']:.2f}", f"     - {figures['power_mw']:.2f}", ""]

    estimates = ESTIMATE[level.removesuffix("_dual")]
    lines += [f".. list-table:: ``prach_{level}`` against the specification's estimate, mW ({run})",
              "   :header-rows: 1", "   :widths: 50 25 25", "",
              "   * - Part", "     - Estimate", "     - Measured"]
    for part, labels, estimate in estimates:
        if not all(label in classes for label in labels):
            continue
        measured = sum(classes[label][3] for label in labels)
        lines += [f"   * - {part}", f"     - {estimate:.1f}", f"     - {measured:.2f}"]
    lines += ["   * - Total", f"     - {sum(row[2] for row in estimates):.1f}",
              f"     - {figures['power_mw']:.2f}", ""]

    lines += [f".. list-table:: ``prach_{level}`` by unit, mW ({run})", "   :header-rows: 1",
              "   :widths: 40 15 15 15 15", "",
              "   * - Unit", "     - Standard cells", "     - SRAMs, Liberty", "     - SRAMs, fixed", "     - Total"]
    for row, values in unit_rows.items():
        if len(values) == 4:
            lines += [f"   * - {row}", "     -", "     -", "     -", f"     - {values[3]:.2f}"]
            continue
        if not any(values):
            continue
        sram = f"{values[1]:.2f}" if values[1] else ""
        share = f"{values[2]:.2f}" if values[2] else ""
        lines += [f"   * - {row}", f"     - {values[0]:.2f}", f"     - {sram}".rstrip(), f"     - {share}".rstrip(),
                  f"     - {sum(values):.2f}"]
    lines += [""]

    lines += [f".. list-table:: ``prach_{level}`` cells that the layout adds, by the unit that they serve, mW ({run})",
              "   :header-rows: 1", "   :widths: 30 50 20", "",
              "   * - Class", "     - Unit", "     - Total"]
    for (label, unit), total in sorted(served.items(), key=lambda item: (item[0][0], -item[1])):
        if total >= 0.005:
            lines += [f"   * - {label}", f"     - {unit}", f"     - {total:.2f}"]
    lines += [""]
    for note in notes:
        lines += [f"{note[0].upper()}{note[1:]}.", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["lane", "top", "lane_dual", "top_dual"], required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder, with report.json, power/ and activity/")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--lane-report", help="the lane's report.json, to hold the top's lane figure to")
    parser.add_argument("--run", default="this run", help="name of the run, for the table titles")
    parser.add_argument("--out", help="file to write the tables to")
    args = parser.parse_args()
    try:
        figures, classes, unit_rows, served, notes = breakdown(args.level, args.signoff, args.netlist, args.config,
                                                       args.lane_report)
        text = "\n".join(tables(args.level, figures, classes, unit_rows, served, notes, args.run)) + "\n"
        if args.out:
            with open(args.out, "w") as out:
                out.write(text)
            print(f"power breakdown: tables written to {args.out}")
        else:
            print(text)
    except (BreakdownError, unit_cells.SizeError, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"power breakdown: {error}")
        print("CHECK power_breakdown FAIL")
        return 1
    print("CHECK power_breakdown PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
