#!/usr/bin/env python3
"""The order check on damaged copies of the dense outline's DEF, each of which must fail"""

import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_order.py")


def swap_pins(text):
    """Swap the places of in_data[0] and in_data[1]"""
    places = []
    for name in ("in_data[0]", "in_data[1]"):
        start = text.index(f"    - {name} + NET")
        places.append(re.compile(r"\+ FIXED \( -?\d+ -?\d+ \) \w+").search(text, start))
    first, second = sorted(places, key=lambda match: match.start())
    return text[:first.start()] + second.group(0) + text[first.end():second.start()] + first.group(0) + text[second.end():]


def flip_macro(text):
    """Mirror the first macro that stands unmirrored (N in the DEF)"""
    match = re.compile(r"(- \S+ fakeram\S* .*?\+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )N ").search(text)
    return text[:match.start()] + match.group(1) + "FN " + text[match.end():]


def main():
    base, dense = sys.argv[1], sys.argv[2]
    with open(dense) as source:
        text = source.read()
    misses = []
    good = subprocess.run([sys.executable, CHECK, "--base", base, "--dense", dense], capture_output=True, text=True)
    print(f"dense_floorplan_selftest: {'as expected' if good.returncode == 0 else 'WRONG'}: the layout itself passes",
          flush=True)
    if good.returncode != 0:
        misses.append("the layout itself")
    with tempfile.TemporaryDirectory() as work:
        for label, damage in (("two north pins swapped", swap_pins), ("a macro mirrored", flip_macro)):
            path = os.path.join(work, "damaged.def")
            with open(path, "w") as out:
                out.write(damage(text))
            run = subprocess.run([sys.executable, CHECK, "--base", base, "--dense", path], capture_output=True, text=True)
            failed = run.returncode == 1 and run.stdout.rstrip().endswith("FAIL")
            print(f"dense_floorplan_selftest: {'as expected' if failed else 'WRONG'}: {label} fails the check", flush=True)
            if not failed:
                misses.append(label)
    print(f"dense_floorplan_selftest: {'PASS' if not misses else 'FAIL ' + ', '.join(misses)}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
