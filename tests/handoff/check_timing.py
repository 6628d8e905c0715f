#!/usr/bin/env python3
# Hand-off timing views against the block

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
GROUP_LINE = re.compile(r"^check: group (\S+) (in|out) (max|min) (?:slack (\S+) crpr (\S+) from (\S+) to (\S+)|none)$")
PORT_LINE = re.compile(r"^check: port (\S+) (in|out) (max|min) (?:slack (\S+) crpr (\S+) from (\S+) to (\S+)|none)$")
REFERENCE_LINE = re.compile(r"^check: reference (\S+) clock (\S+) early (\S+) late (\S+)$")
KEPT_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_driving_cell", "set_load",
                 "set_case_analysis", "set_timing_derate")
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")
DROPPED_COMMANDS = ("current_design", "set_max_transition", "set_max_fanout")


def fail(message):
    print(f"check_timing: FAIL {message}")
    sys.exit(1)


def read_ports(netlist):
    """Return the top module's ports in order as (direction, range or None, name)."""
    ports = []
    with open(netlist) as text:
        for line in text:
            match = PORT.match(line)
            if match:
                width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
                ports.append((match.group(1), width, match.group(4)))
            elif ports and line.strip().startswith(("wire", "assign")):
                break
    if not ports:
        fail(f"no ports read from {netlist}")
    return ports


def port_bits(ports):
    bits = {}
    for direction, width, name in ports:
        if width is None:
            bits[name] = direction
        else:
            for bit in range(min(width), max(width) + 1):
                bits[f"{name}[{bit}]"] = direction
    return bits


def port_groups(bits, clocks):
    """Sort every port but the clocks into the interface groups."""
    def scan_chain(name):
        match = re.match(r"^scan_(?:in|out)\[(\d+)\]$", name)
        return int(match.group(1)) if match else None

    rules = [
        ("ingress", lambda name: name.startswith("in_")),
        ("egress", lambda name: name.startswith("out_")),
        ("ahb", lambda name: name.startswith("h")),
        ("scan_enable", lambda name: name == "scan_en"),
        ("scan_core", lambda name: scan_chain(name) is not None and scan_chain(name) < 16),
        ("scan_fabric", lambda name: scan_chain(name) == 16),
        ("reset", lambda name: name == "rst_n"),
    ]
    groups = {group: [] for group, _ in rules}
    for name in bits:
        if name in clocks:
            continue
        group = next((group for group, rule in rules if rule(name)), None)
        if group is None:
            fail(f"port {name} belongs to no group")
        groups[group].append(name)
    return {group: names for group, names in groups.items() if names}


def tcl_dict(groups):
    return " ".join(f"{group} {{{' '.join('{' + name + '}' for name in names)}}}" for group, names in groups.items())


def sdc_commands(path):
    """Yield each command of a written SDC file, continuation lines joined."""
    command = ""
    for line in Path(path).read_text().splitlines():
        if line.lstrip().startswith("#") and not command:
            continue
        command += line.rstrip("\\").strip() + " "
        if not line.endswith("\\"):
            if command.strip():
                yield command.strip()
            command = ""
    if command.strip():
        fail(f"{path} ends inside a command")


def objects_of(command):
    return re.findall(r"\[(get_\w+) \{([^}]*)\}\]", command)


def read_delays(path, bits):
    """Split the hand-off SDC into the port delays and the other commands, refusing what cannot stand alone."""
    delays = []
    others = []
    for command in sdc_commands(path):
        name = command.split()[0]
        if name == "source" or "at_mean_arrival" in command or "mean_clock_arrival" in command:
            fail(f"{path} does not stand alone: {command[:80]}")
        if name not in ("set_input_delay", "set_output_delay"):
            others.append((name, command))
            continue
        match = re.match(r"^set_(input|output)_delay (-?[0-9.]+) (.*)$", command)
        if not match:
            fail(f"{path}: cannot read '{command[:80]}'")
        direction, value, rest = match.group(1), float(match.group(2)), match.group(3)
        reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", rest)
        rest = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "", rest)
        clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", rest)
        rest = re.sub(r"-clock \[get_clocks \{[^}]*\}\]", "", rest)
        ports = re.findall(r"\[get_ports \{([^}]*)\}\]", rest)
        rest = re.sub(r"\[list|\]|\[get_ports \{[^}]*\}\]", "", rest)
        flags = rest.split()
        unknown = [flag for flag in flags if flag not in ("-min", "-max", "-add_delay")]
        if unknown or not clock or not ports or any(port not in bits for port in ports):
            fail(f"{path}: cannot read '{command[:100]}'")
        checks = [flag[1:] for flag in flags if flag in ("-min", "-max")] or ["min", "max"]
        for check in checks:
            for port in ports:
                delays.append({"direction": direction, "value": value, "clock": clock.group(1), "check": check,
                               "reference": reference.group(1) if reference else None, "port": port})
    return delays, others


def run_session(tool, script, log, environment):
    command = shlex.split(tool) + [str(script)]
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=dict(os.environ, **environment),
                                timeout=1800).returncode
    text = Path(log).read_text()
    if status != 0 or "check: done" not in text.splitlines():
        for line in text.splitlines()[-10:]:
            print(f"check_timing:   {line}")
        fail(f"session {script.name} exited with {status} before its end, see {log}")
    return text


def read_session(text, log):
    slacks = {}
    references = {}
    credits = {}
    warnings = 0
    for line in text.splitlines():
        if not line.startswith("check: "):
            continue
        match = GROUP_LINE.match(line)
        if match:
            group, direction, check = match.group(1, 2, 3)
            slacks[(group, direction, check)] = None if match.group(4) is None else \
                {"slack": float(match.group(4)), "crpr": float(match.group(5)), "from": match.group(6),
                 "to": match.group(7)}
            continue
        match = PORT_LINE.match(line)
        if match:
            credits[(match.group(1), match.group(3))] = None if match.group(4) is None else abs(float(match.group(5)))
            continue
        match = REFERENCE_LINE.match(line)
        if match:
            references[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
            continue
        count = re.match(r"^check: (\d+) warnings reading", line)
        if count:
            warnings += int(count.group(1))
        elif line.startswith("check: sdc warning"):
            print(f"check_timing:   {line[7:]}")
        elif not re.match(r"^check: (reading|done)", line):
            fail(f"{log}: cannot read '{line}'")
    if not slacks:
        fail(f"{log} holds no port group slack")
    return slacks, references, warnings, credits


def main():
    parser = argparse.ArgumentParser(description="Time the block's hand-off views against its own timing.")
    parser.add_argument("--layout-tool", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, help="corner of the model, parasitics and Liberty files (ss, tt, ff)")
    parser.add_argument("--lef", required=True, help="technology and cell LEF files, space separated")
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--liberty", required=True, help="cell and macro Liberty files at the corner, space separated")
    parser.add_argument("--model", required=True, help="the block's timing model at the corner")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the hand-off constraints of the mode")
    parser.add_argument("--reference-sdc", required=True, help="the project's constraints of the mode")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="are")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--not-compared", action="append", default=[], help="group shown but not held to the tolerance")
    options = parser.parse_args()
    for path in [options.abstract, options.model, options.netlist, options.spef, options.sdc, options.reference_sdc] + \
            options.lef.split() + options.liberty.split():
        if not Path(path).is_file():
            fail(f"missing {path}")
    if not any(f"_{options.corner.upper()}_" in Path(path).name for path in options.liberty.split()):
        fail(f"no Liberty file of corner {options.corner} in --liberty")
    view = f"{options.mode} {options.corner}"
    stem = f"{options.mode}_{options.corner}"
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    # Sort the ports into groups
    ports = read_ports(options.netlist)
    bits = port_bits(ports)
    delays, others = read_delays(options.sdc, bits)
    clocks = set()
    for name, command in others:
        if name == "create_clock":
            clocks.update(name for kind, name in objects_of(command) if kind == "get_ports")
    groups = port_groups(bits, clocks)
    group_of = {port: group for group, names in groups.items() for port in names}
    for group in options.not_compared:
        if group not in groups:
            fail(f"--not-compared names {group}, which is no port group")
    print(f"check_timing: {view}: {len(bits)} ports, clocks {' '.join(sorted(clocks))}, groups "
          + ", ".join(f"{group} {len(names)}" for group, names in groups.items()))
    common = {"CHECK_LIBERTY": options.liberty, "CHECK_GROUPS": tcl_dict(groups)}
    block = dict(common, CHECK_LEF=options.lef, CHECK_NETLIST=options.netlist, CHECK_TOP=options.top,
                 CHECK_SPEF=options.spef)

    # Time the block with the project's constraints
    print(f"check_timing: {view}: block with {options.reference_sdc}")
    log = work / f"block_{stem}_project.log"
    text = run_session(options.layout_tool, HERE / "block_timing.tcl", log,
                       dict(block, CHECK_SDC=options.reference_sdc, CHECK_REFERENCES=""))
    own, _, _, _ = read_session(text, log)

    # Time the block with the hand-off constraints, which must read without a warning
    references = sorted({delay["reference"] for delay in delays if delay["reference"]})
    print(f"check_timing: {view}: block with {options.sdc}, budgets against {' '.join(references) or 'the clock ports'}")
    log = work / f"block_{stem}_handoff.log"
    text = run_session(options.layout_tool, HERE / "block_timing.tcl", log,
                       dict(block, CHECK_SDC=options.sdc, CHECK_REFERENCES=" ".join("{" + pin + "}" for pin in references)))
    handoff, arrivals, warnings, credits = read_session(text, log)
    print(f"check_timing: {view}: {warnings} warnings reading {options.sdc}")
    for (pin, clock), (early, late) in sorted(arrivals.items()):
        print(f"check_timing: {view}:   {clock} at {pin}: early {early:.2f} ps, late {late:.2f} ps")

    # Write the wrapper and its constraints: each budget counted from the clock at the block's pin
    # A budget against a register counts from that register's clock arrival, late for late paths and early for
    # early ones, and the block's own timing credits the common path of the register's clock and the path's.
    # The timing model holds the clock tree, so both are added to the budget here, each port with the credit of its
    # own worst path in the block. The credit differs from port to port of a group (on release 1.1 by 6 ps over
    # the egress outputs at SS, 9 ps at TT, and 18 ps over the scan outputs), and one credit for a whole group,
    # that of the block's worst port, put the wrapper's worst egress output 5.3 ps off the block's hold at TT.
    # Constraints that name the block's inner pins or cells are left out.
    # The model's setup and hold arcs carry the block's derates, but its clock-to-output arcs are written without
    # them. The design-wide derates are therefore kept, so that they scale the block's arcs as the switch's own
    # constraints must. A model that carried them already would be derated twice and fail here.
    wrapper = work / f"wrapper_{stem}.v"
    lines = [f"module {options.top}_wrapper ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    lines.append(f"  {options.top} u_block ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    wrapper.write_text("\n".join(lines) + "\n")
    clock_arrival = {clock: times for (pin, clock), times in arrivals.items()}
    constraints = [f"current_design {options.top}_wrapper"]
    dropped = {}
    for name, command in others:
        inner = any(kind in ("get_pins", "get_cells", "get_nets", "get_lib_cells") for kind, _ in objects_of(command))
        if name in KEPT_COMMANDS and not inner or name in EXCEPTIONS and not inner:
            constraints.append(command)
        elif name in KEPT_COMMANDS or name in EXCEPTIONS or name in DROPPED_COMMANDS:
            dropped[name] = dropped.get(name, 0) + 1
        else:
            fail(f"{options.sdc}: no rule for {name}")
    shifts = {}
    for delay in delays:
        shift = 0.0
        if delay["reference"]:
            pair = [times for (pin, clock), times in arrivals.items() if pin == delay["reference"]]
            if len(pair) != 1:
                fail(f"no clock arrival read at {delay['reference']}")
            early, late = pair[0]
            if (delay["port"], delay["check"]) not in credits:
                fail(f"no {delay['check']} path credit read for port {delay['port']}")
            credit = credits[(delay["port"], delay["check"])] or 0.0
            if delay["direction"] == "input":
                shift = late - credit if delay["check"] == "max" else early + credit
            else:
                shift = -(early + credit) if delay["check"] == "max" else -(late - credit)
        value = delay["value"] + shift
        key = (group_of[delay["port"]], delay["direction"], delay["check"], delay["value"])
        shifts.setdefault(key, []).append(value)
        constraints.append(f"set_{delay['direction']}_delay {value:.4f} -clock [get_clocks {{{delay['clock']}}}] "
                           f"-{delay['check']} -add_delay [get_ports {{{delay['port']}}}]")
    wrapper_sdc = work / f"wrapper_{stem}.sdc"
    wrapper_sdc.write_text("\n".join(constraints) + "\n")
    print(f"check_timing: {view}: wrapper constraints {wrapper_sdc}, left out: "
          + ", ".join(f"{name} {count}" for name, count in sorted(dropped.items())))
    for (group, direction, check, budget), values in sorted(shifts.items()):
        print(f"check_timing: {view}:   {group} {direction} {check}: budget {budget:g} ps, "
              f"{min(values):.2f} to {max(values):.2f} ps at the block's pins")

    # Time the wrapper from the abstract and the timing model
    print(f"check_timing: {view}: wrapper with {options.abstract} and {options.model}")
    log = work / f"wrapper_{stem}.log"
    text = run_session(options.layout_tool, HERE / "wrapper_timing.tcl", log,
                       dict(common, CHECK_LEF=f"{options.lef.split()[0]} {options.abstract}",
                            CHECK_LIBERTY=f"{options.liberty} {options.model}", CHECK_NETLIST=str(wrapper),
                            CHECK_TOP=f"{options.top}_wrapper", CHECK_SDC=str(wrapper_sdc)))
    model, _, wrapper_warnings, _ = read_session(text, log)
    if wrapper_warnings:
        print(f"check_timing: {view}: {wrapper_warnings} warnings reading the wrapper's constraints")

    # Compare the worst setup (max) and hold (min) slack of every group
    faults = warnings + wrapper_warnings
    worst_difference = {"max": None, "min": None}
    print(f"check_timing: {view}: worst slack in ps, block against hand-off constraints and wrapper")
    print(f"check_timing:   {'group':<12} {'dir':<4} {'check':<6} {'block':>9} {'hand-off':>9} {'wrapper':>9} "
          f"{'diff':>7} {'result':>7}")
    for key in sorted(set(own) | set(handoff) | set(model)):
        values = [table.get(key, "missing") for table in (own, handoff, model)]
        shown = [value if isinstance(value, str) else "none" if value is None else f"{value['slack']:.2f}"
                 for value in values]
        difference = None
        if "missing" in shown:
            result = "FAIL"
        elif shown[0] == "none":
            result = "pass" if shown[1] == shown[2] == "none" else "FAIL"
        elif "none" in shown:
            result = "FAIL"
        else:
            difference = max(abs(values[1]["slack"] - values[0]["slack"]), abs(values[2]["slack"] - values[0]["slack"]))
            result = "pass" if difference <= options.tolerance else "FAIL"
        if key[0] in options.not_compared:
            result = "listed"
        elif result == "FAIL":
            faults += 1
        if difference is not None and result != "listed":
            check = key[2]
            if worst_difference[check] is None or difference > worst_difference[check][0]:
                worst_difference[check] = (difference, f"{key[0]} {key[1]}")
        print(f"check_timing:   {key[0]:<12} {key[1]:<4} {key[2]:<6} {shown[0]:>9} {shown[1]:>9} {shown[2]:>9} "
              f"{'-' if difference is None else f'{difference:.2f}':>7} {result:>7}")
    for group in options.not_compared:
        print(f"check_timing: {view}: not compared: {group}")

    # Require setup and hold figures, since a corner without either has not been checked
    for check, side in (("max", "setup"), ("min", "hold")):
        if worst_difference[check] is None:
            print(f"check_timing: {view}: no {side} ({check}) slack was compared")
            faults += 1
        else:
            difference, where = worst_difference[check]
            print(f"check_timing: {view}: worst {side} ({check}) difference {difference:.2f} ps at {where}")
    print(f"check_timing: {view}: {'FAIL' if faults else 'PASS'}, {faults} faults, tolerance {options.tolerance:g} ps")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
