#!/usr/bin/env python3
# Vt mix and leakage report

import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_classes import UNITS  # noqa: E402

LEAKAGE_SCRIPT = Path(__file__).with_name("vt_leakage.tcl")
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT_MAX_PCT = 32.0
RVT_MIN_PCT = 30.0
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
CORNERS = {"TT": (0.70, 25.0), "SS": (0.63, 100.0)}


class LeakageError(Exception):
    pass


def fail(message):
    print(f"vt_mix: FAIL {message}")
    sys.exit(1)


def statements(path):
    """Yield each statement of a flat netlist with the line it starts on."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    line = 1
    start = 1
    current = []
    for token in re.finditer(r"\\\S+|[^\s;\\]+|;|\n", text):
        word = token.group(0)
        if word == "\n":
            line += 1
        elif word == ";":
            yield start, current
            current = []
        elif word == "endmodule" and not current:
            yield line, [word]
        else:
            if not current:
                start = line
            current.append(word)
    if current:
        fail(f"{path} ends inside the statement on line {start}")


def unit_of(name):
    """Name the unit of a named instance by the plan's register groups, or None for a cell that the layout named."""
    name = name.lstrip("\\")
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return "bank registers and side multiplexers" if unit == "SRAM macros" else unit
    return None


OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s,]+)\s*\)")


def units_by_fanout(instances, cells):
    """Name the unit of each cell by the first named register that its fan-out reaches.

    The layout renames the combinational cells, so a cell takes the unit of the nearest named instance among its
    loads, searched breadth first through cells that the layout named, as the cell count labels logic."""
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins:
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append(name)
    units = {}
    for cell in cells:
        unit = None
        seen = {cell}
        frontier = [cell]
        while frontier and unit is None and len(seen) < 5000:
            following = []
            for name in frontier:
                for pin, net in instances[name][1]:
                    if pin not in OUTPUT_PINS:
                        continue
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if unit_of(load) is not None:
                            unit = unit_of(load)
                            break
                        following.append(load)
                    if unit is not None:
                        break
                if unit is not None:
                    break
            frontier = following
        if unit is None:
            unit = "output ports only" if not frontier else "not traced"
        units[unit] = units.get(unit, 0) + 1
    return units


def count_masters(path, macros, slvt_units=None):
    """Count instances by master, refusing any statement that is not a declaration, assign or instance."""
    counts = {}
    modules = 0
    for line, words in statements(path):
        head = words[0]
        if head == "module":
            modules += 1
            continue
        if head in ("input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        name = words[1] if len(words) > 1 else ""
        joined = " ".join(words[2:])
        if not re.fullmatch(r"\w+", head) or not name or not joined.startswith("(") or not joined.endswith(")"):
            fail(f"{path} line {line}: cannot read '{' '.join(words)[:60]}'")
        if not CELL.match(head) and head not in macros:
            fail(f"{path} line {line}: {head} is neither a kit cell nor a named macro")
        counts[head] = counts.get(head, 0) + 1
        if slvt_units is not None:
            slvt_units.setdefault("instances", {})[name.lstrip("\\")] = (
                head, [(pin, net.lstrip("\\")) for pin, net in CONNECTION.findall(joined)])
    if modules != 1:
        fail(f"{path} holds {modules} modules, not one flat module")
    return counts


def vt_mix(path, macros):
    """Print the cell shares by Vt and return (passed, shares)."""
    netlist = {}
    counts = count_masters(path, macros, netlist)
    instances = netlist.get("instances", {})
    slvt_units = units_by_fanout(instances, [name for name, (master, pins) in instances.items()
                                             if master.endswith("_ASAP7_75t_SL") and not PHYSICAL.match(master)])
    flavours = dict.fromkeys(FLAVOURS.values(), 0)
    physical = {}
    macro_count = 0
    for master, count in counts.items():
        if master in macros:
            macro_count += count
            continue
        kind, flavour = CELL.match(master).groups()
        if PHYSICAL.match(kind):
            group = PHYSICAL.match(kind).group(1).lower()
            physical[group] = physical.get(group, 0) + count
        else:
            flavours[FLAVOURS[flavour]] += count
    total = sum(flavours.values())
    if total == 0:
        fail(f"{path} holds no standard cell")
    shares = {flavour: 100.0 * count / total for flavour, count in flavours.items()}

    print(f"vt_mix: {path}")
    print(f"vt_mix:   {'flavour':<8} {'cells':>8} {'share':>8}")
    for flavour, count in flavours.items():
        print(f"vt_mix:   {flavour:<8} {count:>8} {shares[flavour]:>7.2f}%")
    print(f"vt_mix:   {'total':<8} {total:>8}")
    for group in ("tapcell", "filler", "decap"):
        print(f"vt_mix:   {group} cells, not counted: {physical.get(group, 0)}")
    print(f"vt_mix:   macros, not counted: {macro_count}")
    print(f"vt_mix:   SLVT cells by unit: {sum(slvt_units.values())}")
    for unit, count in sorted(slvt_units.items(), key=lambda item: (-item[1], item[0])):
        print(f"vt_mix:     {unit:<40} {count:>6}")

    slvt_ok = shares["SLVT"] <= SLVT_MAX_PCT
    rvt_ok = shares["RVT"] >= RVT_MIN_PCT
    print(f"vt_mix:   SLVT {shares['SLVT']:.2f}% against at most {SLVT_MAX_PCT:.0f}%: {'PASS' if slvt_ok else 'FAIL'}")
    print(f"vt_mix:   RVT {shares['RVT']:.2f}% against at least {RVT_MIN_PCT:.0f}%: {'PASS' if rvt_ok else 'FAIL'}")
    return slvt_ok and rvt_ok


def liberty_header(path):
    """Return the library name, nominal voltage and nominal temperature of a Liberty file."""
    header = {}
    with (gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)) as text:
        for number, line in enumerate(text):
            match = re.match(r"\s*(library|nom_voltage|nom_temperature)\s*[(:]\s*\"?([\w.+-]+)", line)
            if match:
                header.setdefault(match.group(1), match.group(2))
            if len(header) == 3 or number > 400:
                break
    try:
        return header["library"], float(header["nom_voltage"]), float(header["nom_temperature"])
    except (KeyError, ValueError):
        fail(f"cannot read the library name and nominal voltage and temperature of {path}")


def liberty_cells(path):
    with (gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)) as text:
        return set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text.read(), flags=re.M))


def check_corner(corner, liberty, macros):
    """Refuse a cell library of another corner, and return the macro views that are not at this corner."""
    voltage, temperature = CORNERS[corner]
    foreign = []
    for path in liberty:
        if not Path(path).is_file():
            fail(f"missing {corner} Liberty file {path}")
        name, nominal_voltage, nominal_temperature = liberty_header(path)
        if abs(nominal_voltage - voltage) < 1e-6 and abs(nominal_temperature - temperature) < 1e-6:
            continue
        cells = liberty_cells(path)
        if not cells or not cells <= macros:
            fail(f"{path} ({name}) is a {nominal_voltage:g} V, {nominal_temperature:g} C library, given for {corner} "
                 f"({voltage:g} V, {temperature:g} C)")
        foreign.append((path, nominal_voltage, nominal_temperature, sorted(cells)))
    return foreign


def leakage(path, corner, timer, liberty, top, work, physical_ok):
    """Run the timer's power report on one netlist at one corner and return leakage in mW by group."""
    log = work / f"leakage_{Path(path).stem}_{corner.lower()}.log"
    environment = dict(os.environ, LEAKAGE_LIBERTY=" ".join(liberty), LEAKAGE_NETLIST=str(path),
                       LEAKAGE_TOP=top, LEAKAGE_CORNER=corner)
    command = shlex.split(timer) + [str(LEAKAGE_SCRIPT)]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=1800).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise LeakageError(f"{corner} leakage run on {path} did not complete: {error}, see {log}")
    text = log.read_text()
    if status != 0 or "leakage: done" not in text:
        raise LeakageError(f"{corner} leakage run on {path} exited with {status} before its end, see {log}")
    missing = [master for master in re.findall(r"^leakage: no liberty for (\S+)", text, flags=re.M)
               if not physical_ok(master)]
    if missing:
        raise LeakageError(f"{corner}: {len(missing)} masters in {path} have no Liberty cell, "
                           f"{', '.join(missing[:4])}{' ...' if len(missing) > 4 else ''}, see {log}")
    if not re.search(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total", text, flags=re.M):
        raise LeakageError(f"no power table in {log}")
    groups = {}
    for group in POWER_GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, flags=re.M)
        if not match:
            raise LeakageError(f"no {group} line in the power table of {log}")
        try:
            groups[group] = float(match.group(3)) * 1e3
        except ValueError:
            raise LeakageError(f"cannot read the {group} leakage '{match.group(3)}' in {log}")
    return groups


def main():
    parser = argparse.ArgumentParser(description="Vt mix by cell count and leakage at the typical and slow corners.")
    parser.add_argument("netlist", help="final netlist, after the Vt recovery")
    parser.add_argument("--before", help="netlist before the Vt recovery, for leakage only")
    parser.add_argument("--macro", action="append", default=[], help="master name of a macro")
    parser.add_argument("--liberty-tt", nargs="*", default=[], help="TT Liberty files, macros included")
    parser.add_argument("--liberty-ss", nargs="*", default=[], help="SS Liberty files, macros included")
    parser.add_argument("--timer", default=os.environ.get("LEAKAGE_TIMER"),
                        help="command that runs a Tcl script in the timer; default $LEAKAGE_TIMER")
    parser.add_argument("--top", default="are")
    parser.add_argument("--work", default="build/checks/vt")
    parser.add_argument("--no-leakage", action="store_true", help="count cells only")
    options = parser.parse_args()
    for path in [options.netlist] + ([options.before] if options.before else []):
        if not Path(path).is_file():
            fail(f"missing netlist {path}")

    # Count cells
    print(f"vt_mix: counting cells, targets SLVT at most {SLVT_MAX_PCT:.0f}% and RVT at least {RVT_MIN_PCT:.0f}%")
    passed = vt_mix(options.netlist, set(options.macro))

    # Stop after the count when leakage is not asked for
    if options.no_leakage:
        print("vt_mix: leakage not run")
        print(f"vt_mix: {'PASS' if passed else 'FAIL'}")
        sys.exit(0 if passed else 1)

    # Check the Liberty files of each corner
    if not options.timer:
        fail("no timer command: give --timer or set LEAKAGE_TIMER")
    liberty = {"TT": options.liberty_tt, "SS": options.liberty_ss}
    for corner, files in liberty.items():
        if not files:
            fail(f"no {corner} Liberty files given for leakage")
        for path, voltage, temperature, cells in check_corner(corner, files, set(options.macro)):
            print(f"vt_mix: {corner} takes {', '.join(cells)} from {path}, a {voltage:g} V, {temperature:g} C view")

    # Report leakage before and after the recovery at both corners
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    netlists = [("before", options.before), ("after", options.netlist)] if options.before else \
               [("final", options.netlist)]
    runs = [(label, path, corner) for corner in CORNERS for label, path in netlists]

    def physical_ok(master):
        match = CELL.match(master)
        return bool(match and PHYSICAL.match(match.group(1)))

    print(f"vt_mix: leakage of {len(netlists)} netlists at {' and '.join(CORNERS)}, {len(runs)} timer runs")
    with ThreadPoolExecutor(max_workers=4) as pool:
        futures = {(label, corner): pool.submit(leakage, path, corner, options.timer, liberty[corner], options.top,
                                                work, physical_ok)
                   for label, path, corner in runs}
    results = {}
    errors = []
    for key, future in futures.items():
        try:
            results[key] = future.result()
        except LeakageError as error:
            errors.append(str(error))
    for error in errors:
        print(f"vt_mix: FAIL {error}")
    if errors:
        sys.exit(1)

    # Print leakage by corner
    # The SRAM columns are estimates, because the SRAM's Liberty is a placeholder typical-only view.
    conditions = ", ".join(f"{corner} {voltage:.2f} V {temperature:g} C" for corner, (voltage, temperature)
                           in CORNERS.items())
    print(f"vt_mix: leakage in mW ({conditions}), SRAM figures are estimates")
    heading = "".join(f" {corner + ' cells':>10} {corner + ' SRAM':>10} {corner + ' total':>10}" for corner in CORNERS)
    print(f"vt_mix:   {'netlist':<8}{heading}")
    for label, _ in netlists:
        row = ""
        for corner in CORNERS:
            groups = results[(label, corner)]
            cells = groups["Total"] - groups["Macro"]
            row += f" {cells:>10.4f} {groups['Macro']:>10.4f} {groups['Total']:>10.4f}"
        print(f"vt_mix:   {label:<8}{row}")

    print(f"vt_mix: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
