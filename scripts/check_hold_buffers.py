#!/usr/bin/env python3
"""Hold-buffer share of a level's standard-cell area"""

import argparse
import collections
import re
import sys

import layout_text

# Requirement: hold buffers at most 10% of standard-cell area, each level
LIMIT_PCT = 10.0

# The router's hold repair names each buffer it adds hold<N>, at the top of the block
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"^(BUF|HB\d|CKBUF)\w*_ASAP7_75t_(L|R|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=layout_text.LEVELS)
    parser.add_argument("--design", required=True, help="DEF or netlist after hold repair")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    args = parser.parse_args()
    name = f"hold_buffers_{args.level}"

    try:
        print(f"{name}: reading {args.design}")
        components = layout_text.read_components(args.design, args.level)
        sizes = layout_text.read_lef_sizes(layout_text.kit_lefs())
    except (layout_text.InputError, OSError) as error:
        return layout_text.fail_unread(name, error)

    # Sum the area of every standard cell, and apart that of the hold buffers
    cell_area = 0.0
    hold_area = 0.0
    hold_masters = collections.Counter()
    for instance, master in components.items():
        if not layout_text.is_cell(master) or layout_text.is_physical(master):
            continue
        if master not in sizes:
            return layout_text.fail_unread(name, f"no LEF size for {master}")
        area = sizes[master][0] * sizes[master][1]
        cell_area += area
        if HOLD_NAME.match(instance.lstrip("\\")):
            if not DELAY_MASTER.match(master):
                return layout_text.fail_unread(name, f"hold instance {instance} is a {master}, not a buffer")
            hold_area += area
            hold_masters[master] += 1
    if cell_area == 0.0:
        return layout_text.fail_unread(name, "no standard cells")

    print(f"{name}: {sum(hold_masters.values())} hold buffers, {hold_area:.2f} of {cell_area:.2f} um2")
    for master, count in sorted(hold_masters.items()):
        print(f"{name}:   {count:6d} {master}")
    share = 100.0 * hold_area / cell_area
    return layout_text.verdict(name, share <= args.limit, f"{share:.2f}", f"{args.limit:g}")


if __name__ == "__main__":
    sys.exit(main())
