#!/usr/bin/env python3
"""Floorplan and scan check of the placed ARE block"""

import argparse
import json
import re
import sys

failures = []


def check(condition, message):
    print(("ok   " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}}
    section = None
    statement = ""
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
            elif section in ("COMPONENTS", "PINS", "NETS"):
                statement += " " + line.strip()
                if statement.endswith(";"):
                    parse_statement(design, section, statement)
                    statement = ""
    return design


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
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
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
    target = float(settings["CORE_UTILIZATION"]) / 100
    check(abs(utilization - target) < 0.005,
          f"utilization {utilization:.3f} against the target {target:.2f}")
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
    flops = {name for name, part in components.items() if part["master"].startswith("SDFH")}
    listed = [name for chain in chains.values() for name in chain]
    check(len(listed) == len(set(listed)) and set(listed) == flops,
          f"{len(flops)} scan flops, {len(listed)} in chains")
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

    if failures:
        print(f"check_floorplan: {len(failures)} checks failed")
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
