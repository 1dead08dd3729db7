#!/usr/bin/env python3
"""Design files, defines and module names of a design description"""

import argparse
import json
import sys

# Module names of a product that its defines do not rename
DEFAULT_MODULES = {"lane": "prach_lane", "top": "prach_top"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description, such as design.json or designs/prach_top_dual.json")
    parser.add_argument("part", choices=["files", "defines", "lane", "top"],
                        help="design files, defines as NAME=VALUE, or the lane's or the top's module name")
    args = parser.parse_args()

    try:
        with open(args.design) as text:
            design = json.load(text)
        defines = design.get("defines") or {}
        if args.part == "files":
            lines = list(design["files"])
        elif args.part == "defines":
            lines = [f"{name}={value}" for name, value in defines.items()]
        else:
            lines = [defines.get(f"PRACH_{args.part.upper()}", DEFAULT_MODULES[args.part])]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"design_files: {args.design}: {type(error).__name__} {error}", file=sys.stderr)
        return 1
    if args.part == "files" and not lines:
        print(f"design_files: {args.design} lists no design files", file=sys.stderr)
        return 1
    sys.stdout.write("".join(line + "\n" for line in lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
