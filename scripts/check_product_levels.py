#!/usr/bin/env python3
"""Each product's top holds its own lane in every view"""

import argparse
import os
import re
import sys

import layout_text

LANES = 8
CORNERS = ("ss", "tt", "ff")


class Views:
    def __init__(self, top, lane):
        self.top = top
        self.lane = lane
        self.faults = 0
        self.unread = []

    def expect(self, condition, text):
        if not condition:
            self.faults += 1
            print(f"FAIL {text}")
        return condition

    def foreign(self, names):
        """Names of the project's own modules that are neither this product's top nor its lane."""
        return sorted({name for name in names if name.startswith("prach_")} - {self.top, self.lane})


def check_def(views, path):
    with layout_text.open_text(path) as text:
        design = next((line.split()[1] for line in text if line.startswith("DESIGN ")), None)
    components = layout_text.read_def(path)["components"]
    masters = list(components.values())
    lanes = masters.count(views.lane)
    print(f"product_levels: top DEF {path}: design {design}, {lanes} {views.lane} of {len(masters)} components")
    views.expect(design == views.top, f"top DEF: design {design}, not {views.top}")
    views.expect(lanes == LANES, f"top DEF: {lanes} x {views.lane}, not {LANES}")
    for master in views.foreign(masters):
        views.expect(False, f"top DEF: {masters.count(master)} x {master}")


def check_netlist(views, path):
    with layout_text.open_text(path) as text:
        modules = re.findall(r"^\s*module\s+([\w$\\]+)", text.read(), re.M)
    instances = layout_text.read_netlist(path, views.top)
    masters = list(instances.values())
    lanes = masters.count(views.lane)
    print(f"product_levels: top netlist {path}: modules {' '.join(modules)}, {lanes} instances of {views.lane}")
    views.expect(lanes == LANES, f"top netlist: {lanes} x {views.lane}, not {LANES}")
    for master in views.foreign(masters):
        views.expect(False, f"top netlist: {masters.count(master)} x {master}")
    for module in views.foreign(modules):
        views.expect(False, f"top netlist: module {module} is defined")


def check_gds(views, path):
    import klayout.db

    if not os.path.isfile(path):
        raise layout_text.InputError(f"no file {path}")
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise layout_text.InputError(f"{path} not read: {error}") from None
    tops = [cell.name for cell in layout.top_cells()]
    names = [cell.name for cell in layout.each_cell()]
    lane = layout.cell(views.lane)
    references = 0
    parents = set()
    if lane is not None:
        for parent in lane.each_parent_inst():
            references += parent.child_inst().cell_inst.size()
            parents.add(layout.cell(parent.parent_cell_index()).name)
    print(f"product_levels: top GDS {path}: top cell {' '.join(tops)}, {len(names)} structures, "
          f"{views.lane} referenced {references} times from {' '.join(sorted(parents)) or 'nowhere'}")
    views.expect(tops == [views.top], f"top GDS: top cells {' '.join(tops) or 'none'}, not {views.top} alone")
    views.expect(lane is not None, f"top GDS: no structure {views.lane}")
    views.expect(references == LANES, f"top GDS: {views.lane} referenced {references} times, not {LANES}")
    views.expect(parents <= {views.top}, f"top GDS: {views.lane} referenced from {' '.join(sorted(parents))}")
    for name in views.foreign(names):
        views.expect(False, f"top GDS: structure {name}")


def check_lef(views, path):
    with layout_text.open_text(path) as text:
        macros = re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.M)
    if not macros:
        raise layout_text.InputError(f"{path} has no MACRO")
    print(f"product_levels: lane LEF {path}: MACRO {' '.join(macros)}")
    views.expect(macros == [views.lane], f"lane LEF: MACRO {' '.join(macros)}, not {views.lane} alone")


def check_liberty(views, path):
    with layout_text.open_text(path) as text:
        cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text.read(), re.M)
    if not cells:
        raise layout_text.InputError(f"{path} has no cell")
    print(f"product_levels: lane Liberty {path}: cell {' '.join(cells)}")
    views.expect(cells == [views.lane], f"lane Liberty {os.path.basename(path)}: cell {' '.join(cells)}, "
                                        f"not {views.lane} alone")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="the flow's build folder, with a folder for each level")
    parser.add_argument("--derivative", action="store_true",
                        help="check the derivative (top_dual and lane_dual), not the planned block")
    args = parser.parse_args()
    name = "product_levels"
    suffix = "_dual" if args.derivative else ""
    views = Views(f"prach_top{suffix}", f"prach_lane{suffix}")
    top = os.path.join(args.flow, f"top{suffix}")
    lane = os.path.join(args.flow, f"lane{suffix}")
    print(f"product_levels: {'the derivative' if suffix else 'the planned block'}, {views.top} over eight "
          f"{views.lane} in {args.flow}")

    # Read every view, so that one that can't be read does not hide a fault in another
    steps = [
        (check_def, os.path.join(top, "final.def")),
        (check_netlist, os.path.join(top, "final.v")),
        (check_gds, os.path.join(top, "final.gds")),
        (check_lef, os.path.join(lane, f"{views.lane}.lef")),
    ]
    steps += [(check_liberty, os.path.join(lane, f"{views.lane}_{corner}.lib")) for corner in CORNERS]
    for step, path in steps:
        try:
            step(views, path)
        except (layout_text.InputError, OSError, UnicodeDecodeError) as error:
            print(f"product_levels: {error}")
            views.unread.append(path)

    if views.unread:
        print(f"product_levels: {len(views.unread)} views not read, {views.faults} faults in the others")
        return layout_text.verdict(name, False, "unread", "-")
    print(f"product_levels: {views.faults} faults")
    return layout_text.verdict(name, views.faults == 0, views.faults, 0)


if __name__ == "__main__":
    sys.exit(main())
