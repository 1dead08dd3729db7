#!/usr/bin/env python3
"""Clock insertion and skew of a level"""

import argparse
import sys

import clock_sinks
import layout_text

# Requirements: core_clk insertion at most 350 ps from a lane's clock port and 595 ps from the
# top root, and skew at most 80 ps within a lane and 100 ps across the levels
INSERTION_LIMIT_PS = {"lane": 350.0, "top": 595.0}
SKEW_LIMIT_PS = {"lane": 80.0, "top": 100.0}

# Working target of the floorplan's clock plan: the top's registers of each clock balanced to
# every lane's registers behind that clock's lane port, mean against mean, within 25 ps at SS
BALANCE_TARGET_PS = 25.0

# A lane's clock ports and the clock that each carries inside the lane
LANE_PORTS = ("core_clk", "fh_clk", "ring_clk")


def lane_figures(rows):
    """Smallest and largest register arrival of each lane clock, and the largest sink arrival."""
    figures = {}
    for clock in LANE_PORTS:
        registers = clock_sinks.arrivals(rows, "register", clock)
        sinks = registers + clock_sinks.arrivals(rows, "sram", clock)
        if not registers:
            raise layout_text.InputError(f"the lane table has no {clock} register")
        figures[clock] = (min(registers), max(registers), max(sinks))
    return figures


def balance_figures(rows, lane_rows):
    """Largest difference of mean register arrivals between the top and a lane, by clock."""
    lane_means = {}
    for clock in LANE_PORTS:
        registers = clock_sinks.arrivals(lane_rows, "register", clock)
        lane_means[clock] = clock_sinks.mean(registers)
    balance = {}
    for row in rows:
        if row["kind"] != "lane_port":
            continue
        clock = row["clock"]
        top_mean = clock_sinks.mean(clock_sinks.arrivals(rows, "register", clock))
        if top_mean is None:
            continue
        port = row["pin"].rsplit("/", 1)[1]
        difference = top_mean - (row["late_ps"] + lane_means[port])
        if clock not in balance or abs(difference) > abs(balance[clock][0]):
            balance[clock] = (difference, row["pin"])
    return balance


def level_figures(level, rows, lane_rows):
    """Insertion of core_clk, and skew of every clock, over the sinks of one level."""
    spans = {}
    insertion = None
    lane = lane_figures(lane_rows) if lane_rows is not None else None
    for clock in sorted({row["clock"] for row in rows if row["kind"] == "register"}):
        registers = clock_sinks.arrivals(rows, "register", clock)
        sinks = registers + clock_sinks.arrivals(rows, "sram", clock)
        low = min(registers)
        high = max(registers)
        latest = max(sinks)

        # Through each lane's clock port, add the lane's own arrivals to the port's arrival
        if lane:
            for row in rows:
                if row["kind"] == "lane_port" and row["clock"] == clock:
                    port = row["pin"].rsplit("/", 1)[1]
                    lane_low, lane_high, lane_latest = lane[port]
                    low = min(low, row["late_ps"] + lane_low)
                    high = max(high, row["late_ps"] + lane_high)
                    latest = max(latest, row["late_ps"] + lane_latest)
        spans[clock] = (low, high)
        if clock == "core_clk":
            insertion = latest
    if insertion is None:
        raise layout_text.InputError("no core_clk register")
    return insertion, spans


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=layout_text.LEVELS)
    parser.add_argument("--ss", required=True, help="arrival table of the level at SS")
    parser.add_argument("--ff", help="arrival table of the level at FF, reported only")
    parser.add_argument("--lane-ss", help="the lane's arrival table at SS, for the top")
    parser.add_argument("--lane-ff", help="the lane's arrival table at FF, for the top")
    parser.add_argument("--insertion-limit", type=float, help="largest core_clk insertion in ps")
    parser.add_argument("--skew-limit", type=float, help="largest skew in ps")
    args = parser.parse_args()
    base = layout_text.base_level(args.level)
    is_top = base == "top"
    insertion_limit = INSERTION_LIMIT_PS[base] if args.insertion_limit is None else args.insertion_limit
    skew_limit = SKEW_LIMIT_PS[base] if args.skew_limit is None else args.skew_limit
    names = (f"insertion_{args.level}", f"skew_{args.level}")
    balance_name = f"balance_{args.level}"

    # Read the tables of each corner
    figures = {}
    balances = {}
    try:
        if is_top and not (args.lane_ss and (args.lane_ff or not args.ff)):
            raise layout_text.InputError("the top needs the lane's tables of the same corners")
        for corner, path, lane_path in (("ss", args.ss, args.lane_ss), ("ff", args.ff, args.lane_ff)):
            if not path:
                continue
            print(f"clock: {args.level} at {corner}")
            rows = clock_sinks.read_arrivals(path, args.level, corner)
            lane_rows = None
            if is_top:
                lane_rows = clock_sinks.read_arrivals(lane_path, layout_text.lane_level(args.level), corner)
            figures[corner] = level_figures(args.level, rows, lane_rows)
            if is_top:
                balances[corner] = balance_figures(rows, lane_rows)
    except (layout_text.InputError, OSError) as error:
        for name in names + ((balance_name,) if is_top else ()):
            layout_text.fail_unread(name, error)
        return 1

    # Report each corner, then judge SS
    for corner, (insertion, spans) in figures.items():
        print(f"clock: {corner} core_clk insertion {insertion:.1f} ps")
        for clock, (low, high) in spans.items():
            print(f"clock: {corner} {clock:9s} registers from {low:7.1f} to {high:7.1f} ps, skew {high - low:6.1f} ps")
    insertion, spans = figures["ss"]
    skew_clock = max(spans, key=lambda clock: spans[clock][1] - spans[clock][0])
    skew = spans[skew_clock][1] - spans[skew_clock][0]
    print(f"clock: worst skew at ss on {skew_clock}")
    failed = layout_text.verdict(names[0], insertion <= insertion_limit, f"{insertion:.1f}", f"{insertion_limit:g}")
    failed |= layout_text.verdict(names[1], skew <= skew_limit, f"{skew:.1f}", f"{skew_limit:g}")

    # Judge the balance between the levels at SS
    if is_top:
        for corner, balance in balances.items():
            for clock, (difference, pin) in sorted(balance.items()):
                print(f"clock: {corner} {clock:9s} top registers' mean {difference:+6.1f} ps from the lane behind {pin}")
        balance = balances["ss"]
        if not balance:
            failed |= layout_text.fail_unread(balance_name, "no lane port with a clocked top register")
        else:
            worst = max(abs(difference) for difference, _ in balance.values())
            failed |= layout_text.verdict(balance_name, worst <= BALANCE_TARGET_PS, f"{worst:.1f}",
                                          f"{BALANCE_TARGET_PS:g}")
    return failed


if __name__ == "__main__":
    sys.exit(main())
