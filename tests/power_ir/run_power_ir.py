#!/usr/bin/env python3
"""Power and static IR drop of the routed layout"""

import argparse
import csv
import gzip
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time
import tomllib

SCRIPT = pathlib.Path(__file__).resolve().parent / "power_ir.tcl"
TIMESCALES = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class CheckFailure(Exception):
    pass


def log(message):
    print(f"power-ir: {message}", flush=True)


def run(command, log_path, env=None):
    started = time.monotonic()
    with open(log_path, "w") as log_file:
        status = subprocess.run(command, shell=True, stdout=log_file, stderr=subprocess.STDOUT, env=env).returncode
    return status, time.monotonic() - started, pathlib.Path(log_path).read_text(errors="replace")


def tokens(text):
    return re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()"])+', text)


def parse_saif(path):
    """Read a SAIF file into nested lists"""
    stack = [[]]
    for token in tokens(pathlib.Path(path).read_text()):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise CheckFailure(f"unbalanced parentheses in {path}")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["SAIFILE"]:
        raise CheckFailure(f"{path} is not one SAIFILE")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def saif_field(node, key):
    for item in node:
        if isinstance(item, list) and item[:1] == [key]:
            return item
    raise CheckFailure(f"SAIF entry without {key}")


def find_instance(node, path):
    for name in path:
        matches = [item for item in node if isinstance(item, list) and item[:2] == ["INSTANCE", name]]
        if len(matches) != 1:
            raise CheckFailure(f"SAIF has no single instance {name} on the path {'/'.join(path)}")
        node = matches[0]
    return node


def net_states(instance):
    states = {}
    for item in instance:
        if not (isinstance(item, list) and item[:1] == ["NET"]):
            continue
        for entry in item[1:]:
            values = {field[0]: int(field[1]) for field in entry[1:]}
            if not {"T0", "T1", "TC"} <= values.keys():
                raise CheckFailure(f"SAIF net {entry[0]} lacks T0, T1 or TC")
            states[unescape(entry[0])] = values
    return states


def activity_table(saif_path, scope, table_path, macro_port):
    """Write each net's toggle rate (per second) and duty, and return the window and the macros' port duty"""
    saif = parse_saif(saif_path)
    scale_entry = saif_field(saif, "TIMESCALE")
    scale_text = "".join(scale_entry[1:])
    match = re.fullmatch(r"(\d+)(fs|ps|ns|us)", scale_text)
    if not match:
        raise CheckFailure(f"SAIF timescale '{scale_text}' not understood")
    timescale = int(match.group(1)) * TIMESCALES[match.group(2)]
    duration = int(saif_field(saif, "DURATION")[1])
    if duration <= 0:
        raise CheckFailure("SAIF covers no time")

    top = find_instance(saif, scope.split("/"))
    states = net_states(top)
    if not states:
        raise CheckFailure(f"SAIF has no nets under {scope}")
    # A net that is unknown through the whole window never toggles in it, so it counts as held at half duty. One that
    # is unknown for part of the window has an unknown toggle count.
    held = 0
    partial = []
    with open(table_path, "w") as table:
        for name, values in sorted(states.items()):
            unknown = values.get("TX", 0)
            if unknown == duration and values["TC"] == 0:
                held += 1
                density, duty = 0.0, 0.5
            else:
                if unknown > 0:
                    partial.append(name)
                density = values["TC"] / (duration * timescale)
                duty = values["T1"] / duration
            table.write(f"{name}\t{density:.6e}\t{duty:.6f}\n")
    if partial:
        raise CheckFailure(f"{len(partial)} nets are unknown in part of the window, {partial[0]} among them")

    # Read the macros' enable from their own ports
    macro_duty = {}
    for item in top:
        if isinstance(item, list) and item[:1] == ["INSTANCE"]:
            ports = net_states(item)
            if macro_port in ports:
                macro_duty[unescape(item[1])] = ports[macro_port]["T1"] / duration
    return duration * timescale, len(states), held, macro_duty


def supply_voltage(liberty_files):
    """Read the nominal voltage that every standard-cell Liberty file gives"""
    voltages = set()
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            match = re.search(rf"nom_voltage\s*:\s*({NUMBER})", handle.read(200000))
        if not match:
            raise CheckFailure(f"no nom_voltage in {path}")
        voltages.add(float(match.group(1)))
    if len(voltages) != 1:
        raise CheckFailure(f"the Liberty files give different supplies: {sorted(voltages)}")
    return voltages.pop()


def section(text, name):
    match = re.search(rf"^power_ir: begin {name}\n(.*?)^power_ir: end {name}$", text, re.M | re.S)
    if not match:
        raise CheckFailure(f"no {name} in the layout tool's log")
    return match.group(1)


def power_table(text):
    rows = {}
    for group in POWER_GROUPS:
        match = re.search(rf"^{group}\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})", text, re.M)
        if not match:
            raise CheckFailure(f"power report has no {group} row")
        rows[group] = [float(value) for value in match.groups()]
    return rows


def macro_table(text):
    rows = []
    for match in re.finditer(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s*$", text, re.M):
        rows.append((match.group(5), [float(value) for value in match.groups()[:4]]))
    return rows


def drop_report(text, net):
    fields = {}
    for key, label in (("supply", "Supply voltage"), ("worst_voltage", "Worstcase voltage"),
                       ("worst_drop", "Worstcase IR drop"), ("average_drop", "Average IR drop"),
                       ("power", "Total power")):
        match = re.search(rf"^{label}\s*:\s*({NUMBER})", text, re.M)
        if not match:
            raise CheckFailure(f"drop report of {net} has no '{label}'")
        fields[key] = float(match.group(1))
    if not re.search(rf"^Net\s*:\s*{net}$", text, re.M):
        raise CheckFailure(f"drop report is not of {net}")
    return fields


def worst_terminals(voltage_file, ground, macros):
    """Find the terminals with the worst voltage, of any instance and of any but the macros"""
    worst = {"any": None, "cell": None}
    with open(voltage_file, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            entry = (voltage, unescape(row["Instance"]), float(row["X location"]), float(row["Y location"]))
            kinds = ["any"] if entry[1] in macros else ["any", "cell"]
            for kind in kinds:
                if worst[kind] is None or (voltage > worst[kind][0] if ground else voltage < worst[kind][0]):
                    worst[kind] = entry
    if worst["any"] is None:
        raise CheckFailure(f"{voltage_file} lists no terminal")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="workload run on the routed netlist with the window top")
    parser.add_argument("--activity-options", required=True, help="options that dump activity, with {saif} and {from_ps}")
    parser.add_argument("--layout-tool", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--scope", default="are_tb/dut")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--rcx", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--macro-port", default="ce_in")
    parser.add_argument("--limits", required=True, help="the specification's limits, with ir_drop_pct and macro_mw")
    parser.add_argument("--sources", required=True, help="strap ends that feed the grid: south, north or both")
    parser.add_argument("--limit-pct", type=float, help="a limit in place of the specification's, to test the check")
    parser.add_argument("--min-annotated", type=float, default=0.95)
    args = parser.parse_args()

    # Stop early on a missing input, before the simulations
    inputs = [*args.lef.split(), args.def_file, *args.liberty.split(), args.sdc, args.spef, args.rc, args.rcx,
              args.limits]
    missing = [path for path in inputs if not pathlib.Path(path).is_file()]
    if missing:
        raise CheckFailure(f"missing input {', '.join(missing)}")

    # Take the limit, the macros' power and the supply from the specification and the Liberty
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    try:
        limit_pct = float(limits["limits"]["ir_drop_pct"])
        macro_mw = float(limits["power"]["macro_mw"][args.macro])
    except (KeyError, TypeError, ValueError):
        raise CheckFailure(f"{args.limits} lacks limits.ir_drop_pct or power.macro_mw.{args.macro}")
    if args.limit_pct is not None:
        log(f"limit {args.limit_pct:g}% given in place of the specification's {limit_pct:g}%")
        limit_pct = args.limit_pct
    vdd = supply_voltage(args.liberty.split())
    log(f"supply {vdd:g} V from the Liberty, limit {limit_pct:g}%, {macro_mw:g} mW added to each {args.macro}")

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    saif_path = work / "workload.saif"
    for stale in [saif_path, work / "activity.tsv", work / "VDD.voltage.csv", work / "VSS.voltage.csv"]:
        stale.unlink(missing_ok=True)

    # Find the start of the window on the routed netlist
    log("workload run to the start of the sustained window")
    status, seconds, text = run(args.simulator, work / "window.log")
    match = re.search(r"^power_window: from (\d+) ps at beat (\d+)", text, re.M)
    if status != 0 or not match:
        raise CheckFailure(f"the window run failed (exit {status}), log in {work / 'window.log'}")
    from_ps = int(match.group(1))
    log(f"window starts at {from_ps / 1000.0:.3f} ns, beat {match.group(2)} ({seconds:.0f} s)")

    # Run the workload again and dump the window's activity
    log("workload run with activity over the window")
    options = args.activity_options.format(saif=saif_path, from_ps=from_ps)
    status, seconds, text = run(f"{args.simulator} {options}", work / "activity.log")
    end = re.search(r"^power_window: to (\d+) ps at beat (\d+), (\d+) cycles", text, re.M)
    if status != 0 or not end or not saif_path.exists():
        raise CheckFailure(f"the activity run failed (exit {status}), log in {work / 'activity.log'}")
    cycles = int(end.group(3))
    log(f"window ends at {int(end.group(1)) / 1000.0:.3f} ns, beat {end.group(2)}, {cycles} cycles ({seconds:.0f} s)")

    # Turn the nets' activity into a table for the layout tool
    window_s, nets, held, macro_duty = activity_table(saif_path, args.scope, work / "activity.tsv", args.macro_port)
    period_ns = window_s * 1e9 / cycles
    log(f"activity of {nets} nets over {window_s * 1e9:.1f} ns ({period_ns:.4f} ns a cycle), {held} nets unknown "
        "and still through it")
    if macro_duty:
        average = sum(macro_duty.values()) / len(macro_duty)
        log(f"{len(macro_duty)} macros enabled in {100 * min(macro_duty.values()):.1f} to "
            f"{100 * max(macro_duty.values()):.1f}% of the window, {100 * average:.1f}% on average")

    # Run power and drop analysis
    log("power and drop analysis of the routed layout")
    env = dict(os.environ)
    env.update({
        "POWER_IR_LEF": args.lef, "POWER_IR_DEF": args.def_file, "POWER_IR_LIBERTY": args.liberty,
        "POWER_IR_SDC": args.sdc, "POWER_IR_SPEF": args.spef, "POWER_IR_ACTIVITY": str(work / "activity.tsv"),
        "POWER_IR_RC": args.rc, "POWER_IR_RCX": args.rcx, "POWER_IR_WORK": str(work),
        "POWER_IR_MACRO": args.macro, "POWER_IR_MACRO_MW": str(macro_mw),
        "POWER_IR_SOURCES": args.sources, "POWER_IR_VDD": str(vdd),
    })
    status, seconds, text = run(f"{args.layout_tool} {shlex.quote(str(SCRIPT))}", work / "power_ir.log", env)
    for line in text.splitlines():
        if line.startswith("power_ir:"):
            print(f"  {line}")
    if status != 0 or not re.search(r"^power_ir: done$", text, re.M):
        errors = [line for line in text.splitlines() if re.match(r"\[ERROR|Error", line)]
        for line in errors[:5]:
            print(f"  {line}")
        raise CheckFailure(f"the layout tool failed (exit {status}), log in {work / 'power_ir.log'}")
    log(f"analysis took {seconds:.0f} s")

    # Check that the activity reached the pins
    match = re.search(r"^power_ir: activity of (\d+) nets and (\d+) of (\d+) connected pins, (\d+) nets not found",
                      text, re.M)
    if not match:
        raise CheckFailure("no annotation count in the layout tool's log")
    annotated, connected, missing = int(match.group(2)), int(match.group(3)), int(match.group(4))
    if connected == 0 or annotated / connected < args.min_annotated:
        raise CheckFailure(f"activity reached {annotated} of {connected} pins, under {100 * args.min_annotated:.0f}%")

    # Report power
    power = power_table(section(text, "power report"))
    macros = macro_table(section(text, "macro report"))
    total = power["Total"]
    log(f"power at TT over the window: {1e3 * total[3]:.2f} mW (internal {1e3 * total[0]:.2f}, "
        f"switching {1e3 * total[1]:.2f}, leakage {1e3 * total[2]:.3f})")
    for group in POWER_GROUPS[:-1]:
        row = power[group]
        share = 100 * row[3] / total[3] if total[3] else 0.0
        log(f"  {group:<14} {1e3 * row[3]:8.2f} mW  {share:5.1f}%")
    if not macros:
        raise CheckFailure("the macro report lists no instance")
    macro_liberty = sum(row[3] for _, row in macros)
    log(f"{len(macros)} macros from their Liberty: {1e3 * macro_liberty:.2f} mW "
        f"({1e3 * macro_liberty / len(macros):.2f} mW each)")
    if macro_duty:
        log(f"macros at {macro_mw:g} mW each for an access every cycle, scaled by their enable: "
            f"{macro_mw * sum(macro_duty.values()):.2f} mW")

    # Judge the drop on each rail
    failures = []
    for net in ("VDD", "VSS"):
        report = drop_report(section(text, f"drop report {net}"), net)
        ground = net == "VSS"
        worst = worst_terminals(work / f"{net}.voltage.csv", ground, set(macro_duty))
        drop_mv = 1e3 * report["worst_drop"]
        percent = 100 * report["worst_drop"] / vdd
        verdict = "PASS" if percent <= limit_pct else "FAIL"
        log(f"{net} worst static drop {drop_mv:.2f} mV, {percent:.2f}% of {vdd:g} V, limit "
            f"{limit_pct:g}%: {verdict}, average drop {1e3 * report['average_drop']:.2f} mV")
        for kind, label in (("any", "worst terminal"), ("cell", "worst outside the macros")):
            if worst[kind] is not None:
                voltage, instance, x, y = worst[kind]
                log(f"  {label}: {instance} at ({x:.1f}, {y:.1f}) um, "
                    f"{1e3 * abs((0.0 if ground else vdd) - voltage):.2f} mV")
        if verdict == "FAIL":
            failures.append(net)
    if failures:
        raise CheckFailure(f"static drop over {limit_pct:g}% on {', '.join(failures)}")
    log("PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckFailure as failure:
        log(f"FAIL {failure}")
        sys.exit(1)
