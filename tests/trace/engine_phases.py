#!/usr/bin/env python3
"""Engine phases of one correlation

Reads the PHASE lines that tests/trace/prach_engine_phases.sv prints and breaks the interval
from one correlation's start to the next one's into its phases, cycle by cycle. Usage:
python3 tests/trace/engine_phases.py LOG [INDEX], where INDEX picks the correlation (the third
by default, which is in steady state in the workload run).
"""

import sys

STATES = ("idle", "correlate", "drain", "stage", "exponent", "readout", "finish", "fused")


def events(path):
    with open(path) as handle:
        for line in handle:
            if not line.startswith("PHASE "):
                continue
            fields = line.split()
            yield int(fields[1]), fields[2:]


def correlations(path):
    """Lists of events, one for each correlation, from its start to the next start."""
    current = None
    for cycle, what in events(path):
        if what[0] == "start":
            if current:
                yield current + [(cycle, ["next"])]
            current = []
        if current is not None:
            current.append((cycle, what))


def phases(correlation):
    """(name, cycles) from the start to the next start."""
    first = {}
    stages = []
    for cycle, what in correlation:
        if what[0] == "state":
            state = STATES[int(what[1])]
            stage = int(what[3])
            if state == "stage":
                stages.append([stage, cycle, None])
            elif state == "drain" and stages:
                stages[-1][2] = cycle
            else:
                first.setdefault(state if state != "drain" else "gap", cycle)
        else:
            first.setdefault(what[0], cycle)
    result = [("start", first["correlate"] - first["start"])]
    if "fused" in first:
        result += [("correlate part", first["fused"] - first["correlate"]),
                   ("fused pass with stage 1", first["gap"] - first["fused"])]
    else:
        result.append(("correlate pass", first["gap"] - first["correlate"]))
    result.append((f"gap before stage {stages[0][0]}", stages[0][1] - first["gap"]))
    for (stage, begin, end), following in zip(stages, stages[1:] + [None]):
        result.append((f"stage {stage}", end - begin))
        if following:
            result.append((f"gap after stage {stage}", following[1] - end))
    result += [("last write-back, exponent report", first["exp_valid"] - stages[-1][2]),
               ("exponent exchange", first["exp_start"] - first["exp_valid"]),
               ("readout latency", first["prof_first"] - first["exp_start"]),
               ("readout, two bins a cycle", first["prof_last"] - first["prof_first"]),
               ("finish", max(first["idle"] - first["prof_last"], 0)),
               ("idle until the next start", first["next"] - max(first["idle"], first["prof_last"]))]
    return result


def main(arguments):
    path = arguments[0]
    index = int(arguments[1]) if len(arguments) > 1 else 2
    found = list(correlations(path))
    if len(found) <= index:
        print(f"engine_phases: {len(found)} whole correlations in {path}, none with index {index}")
        return 1
    total = 0
    print(f"correlation {index} of {len(found)}, from cycle {found[index][0][0]}")
    for name, cycles in phases(found[index]):
        total += cycles
        print(f"  {name:34s} {cycles:6d}")
    print(f"  {'interval':34s} {total:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
