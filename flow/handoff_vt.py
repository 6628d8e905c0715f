#!/usr/bin/env python3
# ARE Vt-mix report

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests"))
import vt_mix  # noqa: E402

FLAVOURS = ("SLVT", "LVT", "RVT")


def fail(message):
    print(f"vt_report: FAIL {message}")
    sys.exit(1)


def master_areas(lefs):
    """Return the area in um2 of every macro in the LEF files."""
    areas = {}
    for path in lefs:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                areas[macro] = float(words[1]) * float(words[3])
            elif words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return areas


def main():
    parser = argparse.ArgumentParser(description="Write the Vt-mix report of the routed netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--vt-mix-log", required=True, help="output of tests/vt_mix.py with --before")
    parser.add_argument("--timing-log", action="append", required=True, help="log with 'handoff: slack' lines")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Count cells and area by flavour
    counts = vt_mix.count_masters(options.netlist, set(options.macro))
    areas = master_areas(options.lef)
    cells = dict.fromkeys(FLAVOURS, 0)
    area = dict.fromkeys(FLAVOURS, 0.0)
    for master, count in counts.items():
        if master in options.macro:
            continue
        kind, flavour = vt_mix.CELL.match(master).groups()
        if vt_mix.PHYSICAL.match(kind):
            continue
        if master not in areas:
            fail(f"{master} has no size in the LEF files")
        cells[vt_mix.FLAVOURS[flavour]] += count
        area[vt_mix.FLAVOURS[flavour]] += count * areas[master]
    total_cells = sum(cells.values())
    total_area = sum(area.values())
    if total_cells == 0:
        fail(f"{options.netlist} holds no standard cell")

    # Read leakage at TT and SS and the targets' verdict from the mix run
    text = Path(options.vt_mix_log).read_text()
    columns = "".join(rf"\s+{corner} cells\s+{corner} SRAM\s+{corner} total" for corner in vt_mix.CORNERS)
    leakage = re.findall(r"^vt_mix:\s+(before|after)((?:\s+\S+){6})$", text, flags=re.M)
    verdicts = re.findall(r"^vt_mix:\s+(SLVT|RVT) (\S+)% against at (most|least) (\S+)%: (PASS|FAIL)$", text, flags=re.M)
    if not re.search(rf"^vt_mix:\s+netlist{columns}$", text, flags=re.M) or [row[0] for row in leakage] != \
            ["before", "after"] or len(verdicts) != 2 or not re.search(r"^vt_mix: (PASS|FAIL)$", text, flags=re.M):
        fail(f"{options.vt_mix_log} lacks the leakage at TT and SS before and after the recovery, or the targets")
    figures = {}
    for label, row in leakage:
        try:
            figures[label] = [float(value) for value in row.split()]
        except ValueError:
            fail(f"cannot read the {label} leakage '{row.strip()}' in {options.vt_mix_log}")

    # Read the slack of every mode and corner
    slacks = []
    for path in options.timing_log:
        slacks += re.findall(r"^handoff: slack (\S+) (\S+) setup (\S+) ps, hold (\S+) ps$", Path(path).read_text(),
                             flags=re.M)
    if not slacks:
        fail("no slack read from the timing logs")

    lines = [
        "ARE Vt mix of the routed netlist",
        "",
        f"Netlist {options.netlist}, standard cells without taps, fill, decap cells and macros.",
        "",
        f"{'flavour':<8} {'cells':>8} {'share':>8} {'area um2':>10} {'share':>8}",
    ]
    for flavour in FLAVOURS:
        lines.append(f"{flavour:<8} {cells[flavour]:>8} {100.0 * cells[flavour] / total_cells:>7.2f}% "
                     f"{area[flavour]:>10.1f} {100.0 * area[flavour] / total_area:>7.2f}%")
    lines.append(f"{'total':<8} {total_cells:>8} {'':>8} {total_area:>10.1f}")
    units = re.findall(r"^vt_mix:\s{5}(\S.*?)\s+(\d+)$", text, flags=re.M)
    if not re.search(r"^vt_mix:\s+SLVT cells by unit: \d+$", text, flags=re.M):
        fail(f"{options.vt_mix_log} lacks the SLVT cells by unit")
    lines += ["", "SLVT cells by unit, each cell counted with the first register group that its fan-out reaches"]
    lines += [f"{unit:<40} {count:>6}" for unit, count in units] or ["none"]
    lines += ["", "Targets by cell count"]
    for flavour, share, bound, limit, verdict in verdicts:
        lines.append(f"{flavour} {share}%, at {bound} {limit}%: {verdict}")
    lines += ["", "Leakage (mW) before and after the Vt recovery, TT at 0.70 V and 25 C, SS at 0.63 V and 100 C",
              f"{'':<8} {'TT':-^32} {'SS':-^32}",
              f"{'netlist':<8}" + f" {'cells':>10} {'SRAM (est)':>10} {'total':>10}" * 2]
    for label in ("before", "after"):
        lines.append(f"{label:<8}" + "".join(f" {value:>10.4f}" for value in figures[label]))
    lines += ["The SRAM figures are estimates from the SRAM's placeholder Liberty, a typical-only view read at both",
              "corners."]
    lines += ["", "Worst slack after the Vt recovery (ps), routed parasitics, ports driven as in sign-off",
              f"{'mode':<6} {'corner':<8} {'setup':>8} {'hold':>8}"]
    for mode, corner, setup, hold in slacks:
        lines.append(f"{mode:<6} {corner:<8} {setup:>8} {hold:>8}")
    Path(options.out).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"vt_report: {line}" if line else "vt_report:")
    print(f"handoff: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
