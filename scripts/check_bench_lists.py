#!/usr/bin/env python3
"""Check that the sign-off configurations run the same testbench as tests/run_bench.sh.

The runs that tests/run_bench.sh makes (its array ``runs``) are repeated as the bench's
``plusargs`` in each level's design description, for the sign-off command's bench check. This
check fails where a description's list differs from the script's (a run missing, added, changed
or moved), where a description's design and bench files leave out a design or bench source
that the script compiles, or where it names a file that does not exist. Each product has its own
size package (rtl/common/prach_size_pkg.sv for the planned block, rtl/dual/prach_size_pkg.sv for
the derivative), and the derivative its own versions of the units that its fused pass changes, in
rtl/dual. A description must list exactly one file of each source's name.

Usage: check_bench_lists.py [--runner tests/run_bench.sh] DESCRIPTION...
It ends with one line ``CHECK bench_lists PASS|FAIL MISMATCHES 0`` and exits with 1 when a
description disagrees or an input can't be read.
"""

import argparse
import json
import re
import sys
from pathlib import Path


def read_runs(runner: Path) -> list[str]:
    """The entries of the runner's array ``runs=( ... )``, each a double-quoted string."""
    text = runner.read_text()
    match = re.search(r"^runs=\(\n(.*?)^\)", text, re.M | re.S)
    if not match:
        raise ValueError(f"{runner}: no array runs=( ... ) found")
    runs = []
    for number, line in enumerate(match.group(1).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        entry = re.fullmatch(r'"([^"]*)"', line)
        if not entry:
            raise ValueError(f"{runner}: line {number} of runs=( ... ) is not one quoted run: {line}")
        runs.append(entry.group(1))
    if not runs:
        raise ValueError(f"{runner}: runs=( ... ) is empty")
    return runs



def sources(root: Path) -> list[str]:
    """The design and bench sources that the runner compiles, models of cells and SRAMs aside."""
    found = sorted(str(p.relative_to(root)) for p in (root / "rtl").rglob("*.sv"))
    found += sorted(str(p.relative_to(root)) for p in (root / "tb").glob("*.sv"))
    return found


def check(description: Path, runs: list[str], expected: list[str], root: Path) -> list[str]:
    errors = []
    try:
        config = json.loads(description.read_text())
        bench = config["bench"]
        plusargs = bench["plusargs"]
        listed = list(config["files"]) + list(bench["files"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        return [f"{description}: can't read files, bench.files and bench.plusargs ({error})"]

    if plusargs != runs:
        missing = [run for run in runs if run not in plusargs]
        added = [run for run in plusargs if run not in runs]
        for run in missing:
            errors.append(f"{description}: run '{run}' of the runner is not in bench.plusargs")
        for run in added:
            errors.append(f"{description}: bench.plusargs has '{run}', which the runner lacks")
        if not missing and not added:
            errors.append(f"{description}: bench.plusargs holds the runner's runs in another order")
    listed_names = [Path(name).name for name in listed]
    for source in expected:
        if Path(source).name not in listed_names:
            errors.append(f"{description}: {source} is compiled by the runner but not listed")
    design_files = list(config["files"])
    for name in sorted({Path(design_file).name for design_file in design_files}):
        versions = [design_file for design_file in design_files if Path(design_file).name == name]
        if len(versions) != 1:
            errors.append(f"{description}: lists {len(versions)} files named {name} ({', '.join(versions)}), not one")
    for name in listed:
        if not (root / name).is_file():
            errors.append(f"{description}: listed file {name} does not exist")
    return errors


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--runner", default="tests/run_bench.sh")
    parser.add_argument("--root", default=".", help="project root that the file names count from")
    parser.add_argument("descriptions", nargs="+", type=Path)
    args = parser.parse_args()

    root = Path(args.root)
    try:
        runs = read_runs(Path(args.runner))
    except (OSError, ValueError) as error:
        print(f"check_bench_lists: {error}")
        print("CHECK bench_lists FAIL unread 0")
        return 1
    expected = sources(root)
    if not expected:
        print(f"check_bench_lists: no sources under {root / 'rtl'} or {root / 'tb'}")
        print("CHECK bench_lists FAIL unread 0")
        return 1

    mismatches = 0
    for description in args.descriptions:
        errors = check(description, runs, expected, root)
        mismatches += len(errors)
        if errors:
            for error in errors:
                print(f"check_bench_lists: {error}")
        else:
            count = len({Path(source).name for source in expected})
            print(f"check_bench_lists: {description} runs the runner's {len(runs)} runs and lists "
                  f"its {count} sources")
    verdict = "FAIL" if mismatches else "PASS"
    print(f"CHECK bench_lists {verdict} {mismatches} 0")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
