#!/usr/bin/env python3
"""ARE worst paths by class"""

import argparse
import re
import sys

# Classes by endpoint and startpoint, first match wins
CLASSES = [
    ("clock gate enable", lambda start, end: end.endswith("/ENA") or end.endswith("/SE")),
    ("ports", lambda start, end: "(input)" in start or "(output)" in end),
    ("crossings", lambda start, end: start.startswith("u_cdc.") or end.startswith("u_cdc.")),
    ("SRAM read", lambda start, end: ".u_ram/" in start),
    ("SRAM inputs", lambda start, end: ".u_ram/" in end),
    ("operand select", lambda start, end: end.startswith("u_adder.operand_")),
    ("adder stages", lambda start, end: end.startswith("u_adder.")),
    ("issue", lambda start, end: end.startswith(("u_issue.", "u_tracker."))),
    ("ingress and egress", lambda start, end: end.startswith(("u_ingress.", "u_egress."))),
    ("banks", lambda start, end: end.startswith("u_bank")),
    ("other", lambda start, end: True),
]

LINE = re.compile(r"^(\S+(?: \([^)]*\))?)\s+(\S+(?: \([^)]*\))?)\s+(-?\d+\.\d+)\s*$")


def read_summary(path):
    paths = []
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            if not line.strip() or line.startswith(("Startpoint", "---")):
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"path_classes: FAIL unparsed line in {path}: {line}")
            start, end, slack = match.groups()
            paths.append((float(slack), start, end))
    if not paths:
        sys.exit(f"path_classes: FAIL no paths in {path}")
    return paths


def classify(start, end):
    start_pin = start.split(" (")[0] if "(input)" not in start else start
    end_pin = end.split(" (")[0] if "(output)" not in end else end
    for name, test in CLASSES:
        if test(start_pin, end_pin):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("--label", required=True)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--sram-read", help="worst paths through the SRAMs' read data")
    args = parser.parse_args()

    paths = [(slack, start, end, classify(start, end)) for slack, start, end in read_summary(args.summary)]
    # Take the SRAM reads from their own report, since a register path to the same endpoint can hide them
    if args.sram_read:
        paths = [path for path in paths if path[3] != "SRAM read"]
        paths += [(slack, start, end, "SRAM read") for slack, start, end in read_summary(args.sram_read)]
    paths.sort()
    print(f"path_classes: {args.label}, {len(paths)} endpoints of clk read")

    # Print the worst endpoint of each class and how many lie within 20 ps of the worst overall
    worst = paths[0][0]
    print(f"{'class':20} {'worst ps':>9} {'endpoints':>10} {'within 20 ps':>13}  worst path")
    for name, _ in CLASSES:
        members = [path for path in paths if path[3] == name]
        if not members:
            print(f"{name:20} {'-':>9} {0:>10} {0:>13}")
            continue
        near = sum(1 for path in members if path[0] <= worst + 20)
        slack, start, end, _ = members[0]
        print(f"{name:20} {slack:9.1f} {len(members):10d} {near:13d}  {start.split(' (')[0]} -> {end.split(' (')[0]}")

    # Print the worst paths overall
    print(f"worst {args.worst} paths:")
    for slack, start, end, name in paths[:args.worst]:
        print(f"{slack:9.1f}  {name:20} {start.split(' (')[0]} -> {end.split(' (')[0]}")


if __name__ == "__main__":
    main()
