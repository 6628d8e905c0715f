#!/usr/bin/env python3
"""Design description of the ECO"""

import argparse
import json
import os
import sys


def moved(path, source, folders):
    if path.split("/", 1)[0] in folders:
        return os.path.join(source, path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the frozen design")
    parser.add_argument("--source", required=True, help="folder that holds the patched copies")
    parser.add_argument("--folder", action="append", default=[], help="source folder that the copies replace")
    parser.add_argument("--plusarg", action="append", default=[], help="bench run to add")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Point the sources and the bench at the patched copies
    design["files"] = [moved(path, args.source, args.folder) for path in design["files"]]
    design["inc"] = [moved(path, args.source, args.folder) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.source, args.folder) for path in bench["files"]]
    bench["inc"] = [moved(path, args.source, args.folder) for path in bench["inc"]]

    # Add the ECO's runs
    for plusarg in args.plusarg:
        if plusarg in bench["plusargs"]:
            sys.exit(f"eco_design: FAIL {plusarg} is already a run of {args.design}")
        bench["plusargs"].append(plusarg)

    # Refuse a description whose copies are missing or were not moved
    missing = [path for path in design["files"] + bench["files"] if not os.path.isfile(path)]
    if missing:
        sys.exit("eco_design: FAIL missing sources: " + " ".join(missing))
    moved_count = sum(path.startswith(args.source + "/") for path in design["files"] + bench["files"])
    if moved_count == 0:
        sys.exit(f"eco_design: FAIL no source of {args.design} lies under {' '.join(args.folder)}")

    with open(args.out + ".new", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(args.out + ".new", args.out)
    print(f"eco_design: {args.out} with {moved_count} patched sources and {len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
