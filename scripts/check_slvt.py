#!/usr/bin/env python3
"""SLVT share of a level's cells"""

import argparse
import collections
import sys

import layout_text

# Requirement: SLVT at most 25% of cells, each level
LIMIT_PCT = 25.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=layout_text.LEVELS)
    parser.add_argument("--design", required=True, help="placed or final DEF, or a synthesized netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()
    name = f"slvt_{args.level}"

    try:
        print(f"{name}: reading {args.design}")
        components = layout_text.read_components(args.design, args.level)
    except (layout_text.InputError, OSError) as error:
        return layout_text.fail_unread(name, error)

    # Count every standard cell of the level. Taps, fill and decaps hold no logic, and SRAMs
    # and lanes are not standard cells.
    counts = collections.Counter()
    others = collections.Counter()
    for master in components.values():
        if layout_text.is_cell(master) and not layout_text.is_physical(master):
            counts[layout_text.threshold(master)] += 1
        else:
            others[master.split("_ASAP7")[0] if layout_text.is_cell(master) else master] += 1
    total = sum(counts.values())
    if total == 0:
        return layout_text.fail_unread(name, "no standard cells")

    for vt in ("LVT", "RVT", "SLVT"):
        print(f"{name}: {vt:4s} {counts[vt]:7d} cells {100.0 * counts[vt] / total:6.2f}%")
    print(f"{name}: not counted: " + ", ".join(f"{count} {master}" for master, count in sorted(others.items())))
    share = 100.0 * counts["SLVT"] / total
    return layout_text.verdict(name, share <= args.limit, f"{share:.2f}", f"{args.limit:g}")


if __name__ == "__main__":
    sys.exit(main())
