#!/usr/bin/env python3
"""Floorplan and scan check of the placed ARE block"""

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import power_sources  # noqa: E402

failures = []


def check(condition, message):
    print(("ok   " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "straps": []}
    section = None
    statement = ""
    special_net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    special_net = words[1]
                read_strap(design, special_net, line)
            elif section in ("COMPONENTS", "PINS", "NETS"):
                statement += " " + line.strip()
                if statement.endswith(";"):
                    parse_statement(design, section, statement)
                    statement = ""
    return design


def read_strap(design, net, line):
    """An M9 stripe segment of a supply net, as pdngen writes it"""
    match = re.search(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                      line)
    if not match:
        if re.search(r"(?:ROUTED|NEW) M9 ", line):
            raise SystemExit(f"check_floorplan: unread M9 wire of {net}: {line.strip()}")
        return
    width, x1, y1, x2, y2 = match.groups()
    x2 = x1 if x2 == "*" else x2
    y2 = y1 if y2 == "*" else y2
    design["straps"].append({"net": net, "width": int(width), "x1": int(x1), "y1": int(y1),
                             "x2": int(x2), "y2": int(y2)})


def parse_statement(design, section, statement):
    words = statement.split()
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][name] = {
            "master": words[2],
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }
    else:
        pins = re.findall(r"\( (\S+) (\S+) \)", statement)
        design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--power-sources", required=True)
    args = parser.parse_args()

    settings = power_sources.read_settings(args.settings)
    with open(args.floorplan) as text:
        floorplan = json.load(text)
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    units = design["units"]
    die_left, die_bottom, die_right, die_top = (value / units for value in design["die"])
    components = design["components"]

    # Check the outline's utilization, from the netlist with scan flops
    utilization = (floorplan["cell_area"] + floorplan["macro_area"]) / (
        (floorplan["core"][2] - floorplan["core"][0]) * (floorplan["core"][3] - floorplan["core"][1]))
    density = float(settings["PLACE_DENSITY"])
    check(utilization <= density,
          f"utilization {utilization:.3f} of the fixed outline, at most the placement density {density:.2f}")
    margin = float(settings["CORE_MARGIN"])
    outline = [0, 0, round(float(settings["CORE_WIDTH"]) + 2 * margin, 3), floorplan["die"][3]]
    check(floorplan["die"] == outline and round(floorplan["core"][2] - floorplan["core"][0], 3) == float(settings["CORE_WIDTH"]),
          f"outline of the floorplan {floorplan['die']} is the fixed one, core {settings['CORE_WIDTH']} um wide")
    check([round(value, 3) for value in (die_left, die_bottom, die_right, die_top)] == floorplan["die"],
          f"die of the DEF is the outline of the floorplan, {floorplan['die']}")
    width = die_right - die_left
    height = die_top - die_bottom
    check(4.0 <= width / height <= 6.0, f"outline {width:.1f} x {height:.1f} um, aspect {width / height:.2f}")

    # Check the macros: eight, upright, pin edges toward the channel, banks 0, 1, 3, 2 from west to east
    macro_width, macro_height = floorplan["macro_size"]
    macros = {name: part for name, part in components.items() if part["master"] == settings["MACRO_MASTER"]}
    check(len(macros) == 8, f"{len(macros)} macros of {settings['MACRO_MASTER']}")
    banks = {}
    for name, part in macros.items():
        match = re.match(settings["BANK_INSTANCE"].replace("BANK", r"(\d)"), name)
        check(match is not None, f"macro {name} belongs to a bank")
        if match:
            banks.setdefault(int(match.group(1)), []).append(part)
    for bank, parts in sorted(banks.items()):
        parts.sort(key=lambda part: part["x"])
        orients = [part["orient"] for part in parts]
        check(orients == ["FN", "N"], f"bank {bank} macros stand MY and R0 (DEF {orients}), pins toward the channel")
        channel = (parts[1]["x"] - parts[0]["x"]) / units - macro_width
        check(abs(channel - float(settings["BANK_CHANNEL"])) < 0.1, f"bank {bank} channel of {channel:.2f} um")
    order = sorted(banks, key=lambda bank: banks[bank][0]["x"])
    check(order == [0, 1, 3, 2], f"banks from west to east: {order}")

    # Keep every cell out of the macros and their halos
    halo = float(settings["MACRO_HALO"]) * units
    boxes = [(part["x"] - halo, part["y"] - halo, part["x"] + macro_width * units + halo,
              part["y"] + macro_height * units + halo) for part in macros.values()]
    intruders = []
    for name, part in components.items():
        if part["master"] == settings["MACRO_MASTER"] or part["x"] is None:
            continue
        for left, bottom, right, top in boxes:
            if left < part["x"] < right - 1 and bottom < part["y"] < top - 1:
                intruders.append(name)
                break
    check(not intruders, f"no cell inside a macro or its halo ({len(intruders)} found, such as {intruders[:3]})")

    # Check the pins: ingress north and egress south over the center section, the rest west, none east
    center_left, center_right = (value * units for value in floorplan["center"])
    misplaced = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        x, y = pin["x"], pin["y"]
        if name.startswith("in_"):
            good = y > (die_top - 1) * units and center_left <= x <= center_right
        elif name.startswith("out_"):
            good = y < (die_bottom + 1) * units and center_left <= x <= center_right
        else:
            good = x < (die_left + 1) * units
        if not good:
            misplaced.append(name)
    check(not misplaced, f"pins by edge ({len(misplaced)} misplaced, such as {misplaced[:3]})")

    # Keep signals on M1 to M7
    layer_number = {f"M{index}": index for index in range(1, 10)}
    low = layer_number[settings["MIN_ROUTING_LAYER"]]
    high = layer_number[settings["MAX_ROUTING_LAYER"]]
    check(1 <= low <= high == 7, f"signal layers {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")
    high_pins = [name for name, pin in design["pins"].items()
                 if name not in ("VDD", "VSS") and layer_number.get(pin["layer"], 0) > 7]
    check(not high_pins, f"signal pins on M7 or below ({len(high_pins)} above)")

    # Check the chains: every scan flop once, balanced core chains, stitched from scan_in to scan_out
    chains = {}
    with open(args.chains) as text:
        next(text)
        for line in text:
            chain, position, instance = line.split()
            chains.setdefault(int(chain), []).append(instance)
    core_chains = int(settings["SCAN_CORE_CHAINS"])
    check(sorted(chains) == list(range(core_chains + 1)), f"{len(chains)} chains, {core_chains} core and one fabric")
    # Spare flops have their clock pin on a tie cell's net and stay out of the chains until an ECO uses them
    tie_nets = {net for net, pins in design["nets"].items()
                if any(inst != "PIN" and components.get(inst, {}).get("master", "").startswith("TIE")
                       for inst, pin in pins)}
    flops = {name for name, part in components.items() if part["master"].startswith("SDFH")}
    spares = {name for net in tie_nets for name, pin in design["nets"][net] if name in flops and pin == "CLK"}
    flops -= spares
    listed = [name for chain in chains.values() for name in chain]
    check(len(listed) == len(set(listed)) and set(listed) == flops,
          f"{len(flops)} scan flops, {len(listed)} in chains, {len(spares)} spare flops with their clock tied off")
    lengths = [len(chains[chain]) for chain in range(core_chains)]
    check(max(lengths) - min(lengths) <= 0.01 * max(lengths) + 2, f"core chains of {min(lengths)} to {max(lengths)} flops")
    net_of = {}
    driver_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin = pin.replace("\\", "")
            net_of[(inst, pin)] = net
            if inst == "PIN" or pin in ("QN", "Y"):
                driver_of[net] = (inst, pin)

    def source(inst, pin):
        """The flop or port behind an input, through buffers and inverters of repair"""
        for _ in range(64):
            driver = driver_of.get(net_of.get((inst, pin)))
            if driver is None or driver[0] == "PIN" or driver[1] == "QN":
                return driver
            inst, pin = driver[0], "A"
        return None

    broken = []
    for chain, members in chains.items():
        if source(members[0], "SI") != ("PIN", f"scan_in[{chain}]"):
            broken.append(f"head of chain {chain}")
        for previous, current in zip(members, members[1:]):
            if source(current, "SI") != (previous, "QN"):
                broken.append(f"{previous} -> {current}")
        port = next((inst for inst, pin in design["nets"].get(net_of.get(("PIN", f"scan_out[{chain}]")), [])
                     if inst != "PIN"), None)
        if port is None or source(port, "A") != (members[-1], "QN"):
            broken.append(f"tail of chain {chain}")
        if re.search(r"\.first_stage", members[-1]):
            broken.append(f"chain {chain} ends on a synchronizer's first stage")
    check(not broken, f"chains stitched in order ({len(broken)} breaks, such as {broken[:3]})")

    # Hold the power check's feed points to the generator and to the M9 straps of the DEF
    print(f"check_floorplan: feed points of {args.power_sources} against {len(design['straps'])} M9 strap segments")
    expected, _, _ = power_sources.render(args.settings, args.pdn, args.floorplan)
    with open(args.power_sources) as text:
        committed = text.read()
    check(committed == expected, f"{args.power_sources} is what flow/power_sources.py writes (make power-sources)")
    with open(args.power_sources, "rb") as text:
        feeds = tomllib.load(text).get("power", {}).get("sources", {})
    check(sorted(feeds) == ["VDD", "VSS"], f"feed points for {sorted(feeds)}")
    vertical = [strap for strap in design["straps"] if strap["x1"] == strap["x2"]]
    check(bool(vertical) and len(vertical) == len(design["straps"]), f"{len(vertical)} M9 straps, all vertical")
    stray = []
    fed = {}
    for net, points in feeds.items():
        for layer, x, y in points:
            x_dbu, y_dbu = round(x * units), round(y * units)
            inside = die_left <= x <= die_right and die_bottom <= y <= die_top
            hits = [index for index, strap in enumerate(vertical) if strap["net"] == net and layer == "M9"
                    and abs(x_dbu - strap["x1"]) <= strap["width"] // 2
                    and min(strap["y1"], strap["y2"]) <= y_dbu <= max(strap["y1"], strap["y2"])]
            if not inside or not hits:
                stray.append(f"{net} {layer} ({x}, {y})")
            for index in hits:
                fed.setdefault(index, []).append(y_dbu)
    check(not stray,
          f"every feed point on an M9 strap of its net inside the die ({len(stray)} off, such as {stray[:3]})")
    inset = 2 * units
    unfed = [f"{strap['net']} at x {strap['x1'] / units}" for index, strap in enumerate(vertical)
             if not any(abs(y - min(strap["y1"], strap["y2"])) <= inset for y in fed.get(index, []))
             or not any(abs(y - max(strap["y1"], strap["y2"])) <= inset for y in fed.get(index, []))]
    check(not unfed, f"every M9 strap fed within 2 um of both ends ({len(unfed)} not, such as {unfed[:3]})")

    if failures:
        print(f"check_floorplan: {len(failures)} checks failed")
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
