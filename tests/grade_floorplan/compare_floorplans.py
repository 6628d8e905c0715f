#!/usr/bin/env python3
"""ARE floorplan of a speed grade against the base"""

import argparse
import re
import sys


def read_def(path):
    """Return the die area, the macros, the spare cells and the pins of a DEF."""
    die = None
    macros = {}
    spares = {}
    pins = {}
    section = None
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                die = " ".join(words[1:])
            elif words[0] in ("COMPONENTS", "PINS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name, master = words[1], words[2]
                place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if master.startswith("fakeram") or name.startswith("spare_"):
                    if not place:
                        sys.exit(f"compare_floorplans: FAIL {path}: {name} has no place")
                    entry = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
                    (macros if master.startswith("fakeram") else spares)[name] = entry
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    pins[pin] = []
                if pin is not None:
                    pins[pin].append(line.strip())
    if die is None or not macros or not pins:
        sys.exit(f"compare_floorplans: FAIL {path}: no die area, macros or pins read")
    return die, macros, spares, {name: " ".join(lines) for name, lines in pins.items()}


def compare(label, base, grade):
    """Print and count the entries that differ."""
    differ = sorted(set(base) ^ set(grade)) + sorted(name for name in set(base) & set(grade) if base[name] != grade[name])
    print(f"compare_floorplans: {label}: {len(base)} in the base, {len(grade)} in the grade, {len(differ)} differ")
    for name in differ[:10]:
        print(f"compare_floorplans:   {name}: base {base.get(name)}, grade {grade.get(name)}")
    return len(differ)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's DEF")
    parser.add_argument("--grade", required=True, help="the speed grade's DEF")
    args = parser.parse_args()

    print(f"compare_floorplans: {args.grade} against {args.base}")
    base = read_def(args.base)
    grade = read_def(args.grade)
    failures = 0
    if base[0] != grade[0]:
        print(f"compare_floorplans: die area differs: base {base[0]}, grade {grade[0]}")
        failures += 1
    else:
        print(f"compare_floorplans: die area {base[0]} in both")
    failures += compare("macros (place and orientation)", base[1], grade[1])
    failures += compare("spare cells (master, place and orientation)", base[2], grade[2])
    failures += compare("pins (net, layer, shape, place and order)", base[3], grade[3])
    if list(base[3]) != list(grade[3]):
        print("compare_floorplans: the pins are listed in another order")
        failures += 1
    print(f"compare_floorplans: {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
