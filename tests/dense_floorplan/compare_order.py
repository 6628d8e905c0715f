#!/usr/bin/env python3
"""ARE dense outline's pins and macros against the base"""

import argparse
import os
import re
import sys


sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "grade_floorplan"))
import compare_floorplans  # noqa: E402


def read_def(path):
    """Return the die, the signal pins as dicts of name, layer, x and y, and the macros as name: (master,
    orientation, y, x)."""
    die_text, macro_places, _, pin_texts = compare_floorplans.read_def(path)
    numbers = [int(value) for value in re.findall(r"-?\d+", die_text)]
    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    macros = {name: (master, orient, y, x) for name, (master, _, x, y, orient) in macro_places.items()}
    pins = []
    for name, text in pin_texts.items():
        if "+ SPECIAL" in text:
            continue
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
        if not layer or not place:
            sys.exit(f"compare_order: FAIL {path}: pin {name} has no layer or place")
        pins.append({"name": name, "layer": layer.group(1), "x": int(place.group(1)), "y": int(place.group(2))})
    if not pins:
        sys.exit(f"compare_order: FAIL {path}: no signal pins read")
    return die, pins, macros


def sides(die, pins):
    """Each edge's pins in order, west and east from south to north, north and south from west to east."""
    left, bottom, right, top = die
    found = {"north": [], "south": [], "west": [], "east": []}
    for pin in pins:
        gaps = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom, "north": top - pin["y"]}
        side = min(gaps, key=gaps.get)
        key = pin["y"] if side in ("west", "east") else pin["x"]
        found[side].append((key, pin["name"], pin["layer"]))
    return {side: [(name, layer) for _, name, layer in sorted(entries)] for side, entries in found.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's DEF")
    parser.add_argument("--dense", required=True, help="the dense outline's DEF")
    args = parser.parse_args()

    print(f"compare_order: {args.dense} against {args.base}")
    base_die, base_pins, base_macros = read_def(args.base)
    dense_die, dense_pins, dense_macros = read_def(args.dense)
    failures = 0

    # Compare each edge's pins, their layer and their order
    base_sides = sides(base_die, base_pins)
    dense_sides = sides(dense_die, dense_pins)
    for side in ("north", "south", "west", "east"):
        same = base_sides[side] == dense_sides[side]
        print(f"compare_order: {side}: {len(base_sides[side])} pins in the base, {len(dense_sides[side])} in the "
              f"dense outline, {'same names, layers and order' if same else 'DIFFER'}")
        if not same:
            failures += 1
            pairs = list(zip(base_sides[side], dense_sides[side]))
            first = next((index for index, (a, b) in enumerate(pairs) if a != b), len(pairs))
            print(f"compare_order:   first difference at place {first}: base "
                  f"{base_sides[side][first] if first < len(base_sides[side]) else None}, dense "
                  f"{dense_sides[side][first] if first < len(dense_sides[side]) else None}")

    # Compare the macros' masters, orientations, heights and order along the die
    for label, macros in (("base", base_macros), ("dense outline", dense_macros)):
        print(f"compare_order: {len(macros)} macros in the {label}")
    order = lambda macros: [name for name, _ in sorted(macros.items(), key=lambda item: item[1][3])]
    strip = lambda macros: {name: entry[:3] for name, entry in macros.items()}
    if strip(base_macros) != strip(dense_macros):
        print("compare_order: macro masters, orientations or heights DIFFER")
        failures += 1
    else:
        print("compare_order: macro masters, orientations and heights are the same")
    if order(base_macros) != order(dense_macros):
        print(f"compare_order: macro order DIFFERS: base {order(base_macros)}, dense {order(dense_macros)}")
        failures += 1
    else:
        print("compare_order: macros in the same order from west to east")
    print(f"compare_order: {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
