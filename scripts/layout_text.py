"""Layout text readers for the project's own checks"""

import glob
import gzip
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
BUILD = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build")

CELL_PATTERN = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


# Levels of both products. The derivative's levels (with two multipliers a lane) are held to
# the limits of the planned level that they are named after.
LEVELS = ("lane", "top", "lane_dual", "top_dual")


class InputError(Exception):
    pass


def base_level(level):
    """The planned level whose limits a level takes: lane_dual is held as lane."""
    return level.removesuffix("_dual")


def lane_level(level):
    """The lane level of a level's product: lane or lane_dual."""
    return "lane" + level[len(base_level(level)):]


def verdict(name, passed, figure, limit):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure} {limit}")
    return 0 if passed else 1


def fail_unread(name, error):
    print(f"{name}: {error}")
    print(f"CHECK {name} FAIL unread -")
    return 1


def open_text(path):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def is_cell(master):
    return bool(CELL_PATTERN.match(master))


def is_physical(master):
    return bool(PHYSICAL_PATTERN.match(master))


def threshold(master):
    match = CELL_PATTERN.match(master)
    return VT_NAMES[match.group(1)] if match else None


def kit_lefs():
    paths = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in ("fakeram_256x128", "fakeram_256x64")]
    return paths


def read_lef_sizes(paths):
    """Return the width and height in um of every MACRO in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                elif name and words[:2] == ["END", name]:
                    name = None
    if not sizes:
        raise InputError(f"no MACRO sizes in {', '.join(paths)}")
    return sizes


def read_def(path):
    """Return units, die, rows and components {name: master} of a DEF file."""
    units = None
    die = None
    rows = []
    components = {}
    expected = None
    section = None
    entry = ""
    with open_text(path) as text:
        for line in text:
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = "done"
                    continue
                entry += line
                if ";" not in line:
                    continue
                words = entry.split()
                entry = ""
                if len(words) < 3 or words[0] != "-":
                    raise InputError(f"unparsed component in {path}: {' '.join(words)[:80]}")
                components[words[1]] = words[2]
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:2] + numbers[-2:] if len(numbers) == 4 else numbers
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif line.startswith("COMPONENTS "):
                expected = int(line.split()[1])
                section = "COMPONENTS"
    if units is None or die is None:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    if expected is None or section != "done":
        raise InputError(f"{path} has no complete COMPONENTS section")
    if len(components) != expected:
        raise InputError(f"{path} lists {expected} components and holds {len(components)}")
    return {"units": units, "die": die, "rows": rows, "components": components}


def read_netlist(path, module):
    """Return {instance: master} of one module of a structural Verilog netlist."""
    components = {}
    inside = False
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    with open_text(path) as text:
        for line in text:
            if re.match(rf"^\s*module\s+{re.escape(module)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                components[match.group(2)] = match.group(1)
    if not inside:
        raise InputError(f"no module {module} in {path}")
    if not components:
        raise InputError(f"no instances in module {module} of {path}")
    return components


def read_components(path, level):
    """Components of a level from a DEF or a netlist, by the file's extension."""
    if re.search(r"\.def(\.gz)?$", path):
        return read_def(path)["components"]
    if re.search(r"\.v(\.gz)?$", path):
        return read_netlist(path, f"prach_{level}")
    raise InputError(f"{path} is neither a DEF nor a Verilog netlist")

