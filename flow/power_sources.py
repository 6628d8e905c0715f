#!/usr/bin/env python3
"""Feed points of the power check on the M9 straps"""

import argparse
import json
import re
import sys

DBU = 1000
LAYER = "M9"

# Feed each strap 1 um inside the die at both ends, where the switch's grid joins the block, so that the point
# lies on the strap and not on its end edge.
END_INSET = 1.0

STRIPE_OPTIONS = {"-grid", "-layer", "-width", "-spacing", "-pitch", "-offset"}
STRIPE_FLAGS = {"-extend_to_boundary"}


def read_settings(paths):
    """Exported variables of the settings files, a later file's over an earlier one's"""
    if isinstance(paths, str):
        paths = [paths]
    settings = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_commands(path):
    commands = []
    statement = ""
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            if line.lstrip().startswith("#") and not statement:
                continue
            if line.endswith("\\"):
                statement += line[:-1] + " "
                continue
            statement += line
            if statement.strip():
                commands.append(statement.split())
            statement = ""
    return commands


def resolve(word, settings):
    def setting(match):
        if match.group(1) not in settings:
            raise SystemExit(f"power_sources: {match.group(1)} is not set in the settings")
        return settings[match.group(1)]
    return re.sub(r"\$::env\((\w+)\)", setting, word)


def options_of(command, settings):
    options = {}
    flags = set()
    words = command[1:]
    index = 0
    while index < len(words):
        word = words[index]
        if index + 1 < len(words) and re.match(r"[^-]|-\d", words[index + 1]):
            options[word] = resolve(words[index + 1], settings)
            index += 2
        else:
            flags.add(word)
            index += 1
    return options, flags


def read_grid(pdn_path, settings):
    """The M9 stripe, its grid and its nets as the grid script gives them to pdngen"""
    stripes = []
    grids = {}
    domain = None
    for command in read_commands(pdn_path):
        if command[0] == "add_pdn_stripe":
            options, flags = options_of(command, settings)
            if options.get("-layer") == LAYER:
                stripes.append((options, flags))
        elif command[0] == "define_pdn_grid":
            options, flags = options_of(command, settings)
            grids[options.get("-name")] = (options, flags)
        elif command[0] == "set_voltage_domain":
            domain, _ = options_of(command, settings)
    if len(stripes) != 1:
        raise SystemExit(f"power_sources: expected one {LAYER} stripe in {pdn_path}, found {len(stripes)}")
    options, flags = stripes[0]
    unknown = (set(options) - STRIPE_OPTIONS) | (flags - STRIPE_FLAGS)
    if unknown:
        raise SystemExit(f"power_sources: {LAYER} stripe option {sorted(unknown)} is not modelled here")
    if options.get("-grid") not in grids:
        raise SystemExit(f"power_sources: {LAYER} stripe names no grid of {pdn_path}")
    grid_options, grid_flags = grids[options["-grid"]]
    if "-macro" in grid_flags or "-region" in grid_options:
        raise SystemExit(f"power_sources: grid {options['-grid']} is not the core grid")
    if domain is None or "-power" not in domain or "-ground" not in domain:
        raise SystemExit(f"power_sources: no voltage domain with power and ground in {pdn_path}")

    # Lay ground first unless the grid starts with power, as pdngen does
    nets = [domain["-ground"], domain["-power"]]
    if grid_options.get("-starts_with", "GROUND") == "POWER":
        nets.reverse()
    return {
        "power": domain["-power"],
        "ground": domain["-ground"],
        "nets": nets,
        "width": round(float(options["-width"]) * DBU),
        "spacing": round(float(options["-spacing"]) * DBU),
        "pitch": round(float(options["-pitch"]) * DBU),
        "offset": round(float(options["-offset"]) * DBU),
        "extend": "-extend_to_boundary" in flags,
    }


def straps(grid, floorplan):
    """Centers and ends of the vertical straps, placed over the core by pdngen's rule"""
    die = [round(value * DBU) for value in floorplan["die"]]
    core = [round(value * DBU) for value in floorplan["core"]]
    bottom, top = (die[1], die[3]) if grid["extend"] else (core[1], core[3])
    half = grid["width"] // 2
    found = []
    position = core[0] + grid["offset"]
    while position <= core[2]:
        center = position
        for net in grid["nets"]:
            if center - half >= core[2] or center > core[2]:
                return found
            if center - half >= die[0] and center - half + grid["width"] <= die[2]:
                found.append({"net": net, "x": center, "bottom": bottom, "top": top, "width": grid["width"]})
            center += grid["width"] + grid["spacing"]
        position += grid["pitch"]
    return found


def sources(grid, floorplan):
    inset = round(END_INSET * DBU)
    points = {grid["power"]: [], grid["ground"]: []}
    for strap in straps(grid, floorplan):
        points[strap["net"]].append((strap["x"], strap["bottom"] + inset))
        points[strap["net"]].append((strap["x"], strap["top"] - inset))
    return points


def microns(value):
    text = f"{value / DBU:.3f}"
    return text[:-1] if text.endswith("0") else text


def render(settings_path, pdn_path, floorplan_path):
    settings = read_settings(settings_path)
    with open(floorplan_path) as text:
        floorplan = json.load(text)
    grid = read_grid(pdn_path, settings)
    points = sources(grid, floorplan)

    lines = [
        "# ARE power feed points",
        "# Generated by flow/power_sources.py from the power grid settings, flow/pdn.tcl and the floorplan's outline",
        "# (make power-sources)",
        "",
        "[power]",
    ]
    for net, net_points in points.items():
        lines.append(f"sources.{net} = [")
        for south, north in zip(net_points[0::2], net_points[1::2]):
            lines.append(f'    ["{LAYER}", {microns(south[0])}, {microns(south[1])}], '
                         f'["{LAYER}", {microns(north[0])}, {microns(north[1])}],')
        lines.append("]")
    return "\n".join(lines) + "\n", grid, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text, grid, points = render(args.settings, args.pdn, args.floorplan)
    print(f"power_sources: {LAYER} straps {grid['width'] / DBU} um wide, pitch {grid['pitch'] / DBU} um, "
          f"offset {grid['offset'] / DBU} um, {' then '.join(grid['nets'])}")
    for net, net_points in points.items():
        if not net_points:
            sys.exit(f"power_sources: no {LAYER} strap of {net} fits the core")
        print(f"power_sources: {net} {len(net_points) // 2} straps from x {microns(net_points[0][0])} "
              f"to {microns(net_points[-1][0])} um, {len(net_points)} feed points")
    with open(args.out, "w") as out:
        out.write(text)
    print(f"power_sources: wrote {args.out}")


if __name__ == "__main__":
    main()
