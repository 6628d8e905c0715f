#!/usr/bin/env python3
# Spare cell check

import argparse
import collections
import math
import os
import re
import sys
import time
import traceback

import numpy as np

REPOSITORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SPARE_NAME = re.compile(r"^spare_(\d+)_(.+)_(\d+)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
NOT_COUNTED = ("FILLER", "DECAP", "TAPCELL")
FIXED = ("FIXED", "FIRM")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")

started = time.time()
failures = []


class Unreadable(Exception):
    pass


def progress(message):
    print(f"spare_cells: [{time.time() - started:5.1f} s] {message}", flush=True)


def check(condition, message):
    progress(("ok     " if condition else "failed ") + message)
    if not condition:
        failures.append(message)


def listed(items, limit=5):
    items = list(items)
    more = f" and {len(items) - limit} more" if len(items) > limit else ""
    return ", ".join(str(item) for item in items[:limit]) + more


def read_settings(paths):
    """Exported variables of make includes, continuation lines joined, a later file's over an earlier one's"""
    settings = {}
    for path in paths:
        statement = ""
        with open(path) as text:
            for line in text:
                line = line.rstrip("\n")
                if line.endswith("\\"):
                    statement += line[:-1] + " "
                    continue
                statement += line
                match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", statement)
                if match:
                    settings[match.group(1)] = match.group(2)
                statement = ""
    return settings


def spare_list(text, suffix):
    """Spare masters and their count per cluster, from INVx2:3 BUFx2:2 ..."""
    counts = collections.Counter()
    for word in text.split():
        match = re.fullmatch(r"(\w+?)(_ASAP7_75t_(?:R|L|SL))?:(\d+)", word)
        if not match:
            raise Unreadable(f"spare list entry {word!r} is not MASTER:COUNT")
        counts[match.group(1) + (match.group(2) or suffix)] += int(match.group(3))
    if not counts:
        raise Unreadable("the spare list is empty")
    return counts


def read_lefs(paths):
    """Sizes and signal pin directions of the masters, and the sites"""
    masters = {}
    sites = {}
    for path in paths:
        macro = pin = site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    masters[macro] = {"size": None, "pins": {}}
                elif words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == site:
                        site = None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and macro and pin:
                    masters[macro]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and macro and pin:
                    masters[macro]["pins"][pin]["use"] = words[1]
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                    if macro and not pin:
                        masters[macro]["size"] = size
                    elif site:
                        sites[site] = size
    return masters, sites


def signal_pins(master):
    """Input and output pin names of a master, supplies left out"""
    inputs = sorted(pin for pin, view in master["pins"].items()
                    if view["use"] not in ("POWER", "GROUND") and view["direction"] == "INPUT")
    outputs = sorted(pin for pin, view in master["pins"].items()
                     if view["use"] not in ("POWER", "GROUND") and view["direction"] == "OUTPUT")
    return inputs, outputs


def read_def(path, with_nets=True):
    """Rows, components, port directions and net connections of a DEF"""
    design = {"units": None, "rows": [], "components": {}, "places": {}, "ports": {}, "nets": {}}
    section = None
    statement = ""
    net = None
    port = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.lstrip()
            if not stripped:
                continue

            # Read connections of a net up to its first property
            if section == "NETS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    net = words[1]
                    design["nets"][net] = []
                    words = words[2:]
                elif net is not None:
                    words = stripped.split()
                elif stripped.startswith("END NETS"):
                    section = None
                    continue
                else:
                    continue
                index = 0
                while index < len(words):
                    if words[index] in ("+", ";"):
                        net = None
                        break
                    if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        design["nets"][net].append((words[index + 1], words[index + 2]))
                        index += 4
                        continue
                    raise Unreadable(f"{path} line {number}: unread connection of net {net}: {line.strip()}")
                continue

            words = stripped.split()
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + stripped.strip()
                if statement.endswith(";"):
                    parts = statement.split()
                    if parts[0] != "-" or len(parts) < 3:
                        raise Unreadable(f"{path} line {number}: unread component: {statement.strip()}")
                    name, master = parts[1], parts[2]
                    design["components"][name] = master
                    placed = PLACEMENT.search(statement)
                    if placed:
                        design["places"][name] = (placed.group(1), int(placed.group(2)), int(placed.group(3)),
                                                  placed.group(4))
                    statement = ""
                continue
            if section == "PINS":
                if words[0] == "-":
                    port = words[1]
                if "DIRECTION" in words and port:
                    design["ports"][port] = words[words.index("DIRECTION") + 1]
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "ROW":
                match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+)"
                                     r"(?: DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?)? ;", stripped.strip())
                if not match:
                    raise Unreadable(f"{path} line {number}: unread row: {stripped.strip()}")
                name, site, x, y, orient, across, up, step_x, step_y = match.groups()
                design["rows"].append({"name": name, "site": site, "x": int(x), "y": int(y), "orient": orient,
                                       "across": int(across or 1), "up": int(up or 1),
                                       "step_x": int(step_x or 0), "step_y": int(step_y or 0)})
            elif words[0] in ("COMPONENTS", "PINS") or (words[0] == "NETS" and with_nets):
                section = words[0]
            elif words[0] == "NETS":
                break
    if design["units"] is None:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS line")
    if statement:
        raise Unreadable(f"{path} ends inside a component statement")
    return design


def spare_cells(design, masters, label):
    """Spare instances by name: cluster, master named and placed, placement, box in DBU"""
    spares = {}
    unread = []
    for name, master in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            unread.append(name)
            continue
        place = design["places"].get(name)
        view = masters.get(master)
        if view is None or view["size"] is None:
            raise Unreadable(f"no LEF size of {master} ({name})")
        box = None
        if place:
            _, x, y, orient = place
            width, height = (round(value * design["units"]) for value in view["size"])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + width, y + height)
        spares[name] = {"cluster": match.group(1), "named": match.group(2), "master": master, "place": place,
                        "box": box}
    check(not unread, f"every instance of the {label} named spare_ follows spare_<cluster>_<master>_<k> "
                      f"({len(unread)} do not{': ' + listed(unread) if unread else ''})")
    return spares


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return VT_NAMES[match.group(1)] if match else "other"


def check_inventory(design, spares, expected, tie_master, ties_per_cluster):
    """Counts by master and Vt, completeness of each cluster, placement status and share"""
    by_master = collections.Counter(spare["master"] for spare in spares.values())
    progress(f"{len(spares)} spare instances by master and Vt:")
    for master, count in sorted(by_master.items()):
        print(f"    {master:<28} {vt_of(master):<5} {count:5d}")
    by_vt = collections.Counter()
    for master, count in by_master.items():
        by_vt[vt_of(master)] += count
    progress("spares by Vt: " + ", ".join(f"{vt} {count}" for vt, count in sorted(by_vt.items())))

    renamed = [f"{name} is {spare['master']}" for name, spare in spares.items() if spare["named"] != spare["master"]]
    check(not renamed, f"every spare has the master that its name gives ({len(renamed)} differ"
                       f"{': ' + listed(renamed) if renamed else ''})")

    clusters = collections.defaultdict(collections.Counter)
    for spare in spares.values():
        clusters[spare["cluster"]][spare["master"]] += 1
    full_set = collections.Counter(expected)
    full_set[tie_master] = full_set.get(tie_master, 0) or ties_per_cluster
    progress(f"{len(clusters)} clusters, each expected to hold {sum(full_set.values())} cells: "
             + " ".join(re.sub(r"_ASAP7_75t_\w+$", "", master) + f":{count}" for master, count in full_set.items()))
    incomplete = []
    for cluster, counts in sorted(clusters.items()):
        missing = full_set - counts
        extra = counts - full_set
        if missing or extra:
            incomplete.append(f"cluster {cluster}"
                              + (f" lacks {dict(missing)}" if missing else "")
                              + (f" has extra {dict(extra)}" if extra else ""))
    if not clusters:
        check(False, "every cluster holds the full spare set: no spare cluster found")
    else:
        check(not incomplete, f"every cluster holds the full spare set ({len(incomplete)} of {len(clusters)} do not"
                              f"{': ' + listed(incomplete, 3) if incomplete else ''})")
    indices = sorted(int(cluster) for cluster in clusters)
    if indices:
        gaps = sorted(set(range(indices[0], indices[-1] + 1)) - set(indices))
        progress(f"cluster indices {indices[0]:02d} to {indices[-1]:02d}"
                 + (f", not present: {listed(gaps, 10)}" if gaps else ", none missing between them"))

    loose = [f"{name} {spare['place'][0] if spare['place'] else 'UNPLACED'}" for name, spare in spares.items()
             if not spare["place"] or spare["place"][0] not in FIXED]
    check(not loose, f"every spare is placed and fixed ({len(loose)} not{': ' + listed(loose) if loose else ''})")

    counted = [name for name, master in design["components"].items() if not master.startswith(NOT_COUNTED)]
    unplaced = sum(1 for name in counted if name not in design["places"])
    share = 100.0 * len(spares) / len(counted) if counted else 0.0
    progress(f"cells counted: {len(counted)} components of the DEF, every one but the FILLER*, DECAP* and "
             f"TAPCELL* masters (fill, decap, taps and end caps), macros and spares included, "
             f"{unplaced} of them unplaced")
    return share


def check_share(share, spare_count, minimum, maximum):
    check(minimum <= share <= maximum,
          f"{spare_count} spares, ties included, are {share:.2f}% of the counted cells "
          f"(limits {minimum}% to {maximum}%)")


def row_rectangles(design, sites):
    """Each row as a rectangle in DBU"""
    units = design["units"]
    rectangles = []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise Unreadable(f"site {row['site']} of row {row['name']} is in no LEF")
        if row["orient"] not in ("N", "S", "FN", "FS"):
            raise Unreadable(f"row {row['name']} has the rotated orientation {row['orient']}")
        width, height = (round(value * units) for value in sites[row["site"]])
        span = (row["across"] - 1) * row["step_x"]
        for level in range(row["up"]):
            bottom = row["y"] + level * row["step_y"]
            rectangles.append((row["name"], row["x"] + min(0, span), bottom, row["x"] + max(0, span) + width,
                               bottom + height, width))
    if not rectangles:
        raise Unreadable("the DEF has no rows")
    return rectangles


def distance_transform(seeds, step, axis):
    """Manhattan distance along one axis of a grid to the nearest seed value"""
    shape = [1, 1]
    shape[axis] = seeds.shape[axis]
    offsets = (np.arange(seeds.shape[axis], dtype=np.int64) * step).reshape(shape)
    forward = np.minimum.accumulate(seeds - offsets, axis=axis) + offsets
    backward = np.flip(np.minimum.accumulate(np.flip(seeds + offsets, axis=axis), axis=axis), axis=axis) - offsets
    return np.minimum(forward, backward)


def check_distance(design, spares, sites, limit):
    """Largest Manhattan distance from the rows to the nearest spare cell"""
    units = design["units"]
    rows = row_rectangles(design, sites)
    boxes = [spare["box"] for spare in spares.values() if spare["box"]]
    if not boxes:
        check(False, "distance to the nearest spare cluster: no placed spare to measure from")
        return

    # Lay a grid that holds every row edge, row centre line, site edge and spare cell edge, in half DBU
    # The nearest point of a grid-aligned box to a grid point is a grid point, so the grid distance is exact.
    xs = {2 * value for _, left, _, right, _, _ in rows for value in (left, right)}
    xs |= {2 * value for box in boxes for value in (box[0], box[2])}
    ys = {value for _, _, bottom, _, top, _ in rows for value in (2 * bottom, 2 * top, bottom + top)}
    ys |= {2 * value for box in boxes for value in (box[1], box[3])}
    step_x = math.gcd(*(value - min(xs) for value in xs), *(2 * site for *_, site in rows))
    step_y = math.gcd(*(value - min(ys) for value in ys))
    left, bottom = min(xs), min(ys)
    columns = (max(xs) - left) // step_x + 1
    lines = (max(ys) - bottom) // step_y + 1
    progress(f"distance grid of {columns} x {lines} points, {step_x / 2 / units:g} um by {step_y / 2 / units:g} um")
    if columns * lines > 40_000_000:
        check(False, f"distance to the nearest spare cluster: the rows and spares share no grid coarser than "
                     f"{step_x / 2 / units:g} x {step_y / 2 / units:g} um, too fine to measure")
        return

    # Seed the spare cells and spread their distance along columns, then along lines
    infinity = np.int64(1) << 50
    grid = np.full((lines, columns), infinity, dtype=np.int64)
    for x1, y1, x2, y2 in boxes:
        grid[(2 * y1 - bottom) // step_y:(2 * y2 - bottom) // step_y + 1,
             (2 * x1 - left) // step_x:(2 * x2 - left) // step_x + 1] = 0
    grid = distance_transform(grid, step_y, 0)
    grid = distance_transform(grid, step_x, 1)

    # Sample the bottom edge, centre line and top edge of every row at every grid column
    sampled = np.zeros((lines, columns), dtype=bool)
    for _, row_left, row_bottom, row_right, row_top, _ in rows:
        first = (2 * row_left - left) // step_x
        last = (2 * row_right - left) // step_x
        for y in (2 * row_bottom, row_bottom + row_top, 2 * row_top):
            sampled[(y - bottom) // step_y, first:last + 1] = True
    count = int(sampled.sum())
    distances = np.where(sampled, grid, -1)
    worst = np.unravel_index(int(np.argmax(distances)), distances.shape)
    largest = distances[worst] / 2 / units
    x = (left + worst[1] * step_x) / 2 / units
    y = (bottom + worst[0] * step_y) / 2 / units
    progress(f"sampled {count} points: every {step_x / 2 / units:g} um along the bottom edge, centre line and top "
             f"edge of each of {len(rows)} rows, both row ends included")

    # Name the row and the nearest cluster at the worst point
    point = (x * units, y * units)
    holders = [name for name, row_left, row_bottom, row_right, row_top, _ in rows
               if row_left <= point[0] <= row_right and row_bottom <= point[1] <= row_top]
    nearest = min(((max(box[0] - point[0], 0, point[0] - box[2]) + max(box[1] - point[1], 0, point[1] - box[3]),
                    spare["cluster"]) for spare in spares.values() if (box := spare["box"])))
    over = int((distances > 2 * limit * units).sum())
    check(largest <= limit,
          f"largest Manhattan distance from a row to the nearest spare cluster is {largest:.3f} um at "
          f"({x:.3f}, {y:.3f}) in row {'/'.join(holders[:2])}, nearest cluster {nearest[1]} "
          f"(limit {limit:g} um, {over} sampled points over it)")


def connections(design, spares, masters):
    """Net of every signal pin of the spares, and the driver and pins of those nets"""
    pin_net = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance in spares:
                pin_net[(instance, pin)] = net
    touched = set(pin_net.values())
    drivers = {}
    for net in touched:
        found = []
        for instance, pin in design["nets"][net]:
            if instance == "PIN":
                if design["ports"].get(pin) == "INPUT":
                    found.append(("PIN", pin))
                continue
            view = masters.get(design["components"].get(instance))
            if view is None:
                raise Unreadable(f"net {net} connects {instance}, which has no component or no LEF view")
            if view["pins"].get(pin, {}).get("direction") == "OUTPUT":
                found.append((instance, pin))
        drivers[net] = found
    return pin_net, drivers


def spare_state(name, spare, masters, pin_net, drivers, spares, tie_master):
    """Whether a spare is left as placed by its stage, and why not"""
    inputs, outputs = signal_pins(masters[spare["master"]])
    reasons = []
    if spare["master"] == tie_master:
        return reasons
    for pin in inputs:
        net = pin_net.get((name, pin))
        found = drivers.get(net, [])
        if net is None:
            reasons.append(f"{pin} unconnected")
        elif len(found) != 1 or found[0][0] not in spares or spares[found[0][0]]["master"] != tie_master:
            reasons.append(f"{pin} on {net}, driven by {listed('/'.join(item) for item in found) or 'nothing'}")
        elif spares[found[0][0]]["cluster"] != spare["cluster"]:
            reasons.append(f"{pin} on the tie {found[0][0]} of cluster {spares[found[0][0]]['cluster']}")
    for pin in outputs:
        if (name, pin) in pin_net:
            reasons.append(f"{pin} drives {pin_net[(name, pin)]}")
    return reasons


def check_ties(design, spares, masters, state, tie_master, fanout_limit):
    """Tie connections of the unused spares, tie nets, and the spares an ECO took"""
    pin_net, drivers = connections(design, spares, masters)
    tie_nets = {net for (instance, pin), net in pin_net.items() if spares[instance]["master"] == tie_master}
    progress(f"{len(tie_nets)} tie nets driven by {tie_master} spares, "
             f"{sum(1 for spare in spares.values() if spare['master'] == tie_master)} tie spares")

    # Check every tie net: one driver, spare loads only, fanout
    foreign = []
    crowded = []
    loads_of = {}
    for net in sorted(tie_nets):
        loads = [(instance, pin) for instance, pin in design["nets"][net]
                 if not (instance in spares and spares[instance]["master"] == tie_master)]
        loads_of[net] = len(loads)
        strangers = [f"{instance}/{pin}" for instance, pin in loads if instance not in spares]
        if strangers:
            foreign.append(f"{net}: {listed(strangers, 3)}")
        if len(drivers[net]) != 1:
            foreign.append(f"{net} has {len(drivers[net])} drivers")
        if len(loads) > fanout_limit:
            crowded.append(f"{net} {len(loads)}")
    if loads_of:
        progress(f"tie net loads from {min(loads_of.values())} to {max(loads_of.values())}")
    check(not foreign, f"no tie net holds a pin of a cell other than a spare, nor a second driver "
                       f"({len(foreign)} do{': ' + listed(foreign, 3) if foreign else ''})")
    check(not crowded, f"no tie net has more than {fanout_limit} loads "
                       f"({len(crowded)} have{': ' + listed(crowded) if crowded else ''})")

    states = {name: spare_state(name, spare, masters, pin_net, drivers, spares, tie_master)
              for name, spare in spares.items()}
    taken = sorted(name for name, reasons in states.items() if reasons)
    if state == "unused":
        check(not taken, f"every spare input is on a tie of its own cluster and every spare output is open "
                         f"({len(taken)} not"
                         + (": " + listed(f"{name} {'; '.join(states[name][:2])}" for name in taken) if taken else "")
                         + ")")
        return pin_net, drivers, taken

    # List the spares that the ECO connected
    units = design["units"]
    ties = sum(1 for spare in spares.values() if spare["master"] == tie_master)
    progress(f"{len(taken)} spares used by the ECO, {len(spares) - len(taken) - ties} unused")
    floating = []
    for name in taken:
        spare = spares[name]
        _, x, y, orient = spare["place"] or ("UNPLACED", 0, 0, "")
        inputs, outputs = signal_pins(masters[spare["master"]])
        pins = []
        for pin in inputs + outputs:
            net = pin_net.get((name, pin))
            if net is None:
                pins.append(f"{pin} open")
                if pin in inputs:
                    floating.append(f"{name}/{pin}")
            elif pin in inputs:
                pins.append(f"{pin}={net} (from {listed('/'.join(item) for item in drivers[net]) or 'nothing'})")
            else:
                loads = len(design["nets"][net]) - 1
                pins.append(f"{pin}={net} ({loads} load{'' if loads == 1 else 's'})")
        print(f"    {name} {spare['master']} at ({x / units:.3f}, {y / units:.3f}) {orient}: {', '.join(pins)}")
    check(not floating, f"no input of a used spare is left open ({len(floating)} are"
                        f"{': ' + listed(floating) if floating else ''})")
    return pin_net, drivers, taken


def check_reference(path, spares, masters, pin_net, drivers, taken, tie_master, with_nets):
    """Spares of the final DEF against the DEF that their stage wrote"""
    progress(f"reading the reference {path}")
    reference = read_def(path, with_nets=with_nets)
    reference_spares = spare_cells(reference, masters, "reference")
    progress(f"{len(reference_spares)} spares in the reference")
    missing = sorted(set(reference_spares) - set(spares))
    extra = sorted(set(spares) - set(reference_spares))
    check(bool(reference_spares) and not missing and not extra,
          f"the same spare instances as the reference ({len(missing)} missing"
          f"{': ' + listed(missing) if missing else ''}, {len(extra)} extra{': ' + listed(extra) if extra else ''})")
    changed = []
    for name in sorted(set(reference_spares) & set(spares)):
        before, after = reference_spares[name], spares[name]
        differences = []
        if before["master"] != after["master"]:
            differences.append(f"master {before['master']} to {after['master']}")
        if before["place"] != after["place"]:
            differences.append(f"placement {before['place']} to {after['place']}")
        if differences:
            changed.append(f"{name} {', '.join(differences)}")
    check(not changed, f"every spare keeps the master, location, orientation and status of the reference "
                       f"({len(changed)} do not{': ' + listed(changed, 3) if changed else ''})")
    if not with_nets:
        return

    # Compare the tie of every spare pin with the reference
    reference_pins, reference_drivers = connections(reference, reference_spares, masters)

    def source(pins, found, name, pin):
        net = pins.get((name, pin))
        return None if net is None else tuple(sorted(found[net]))

    moved = []
    for name in sorted(set(reference_spares) & set(spares)):
        if spares[name]["master"] == tie_master or spares[name]["master"] != reference_spares[name]["master"]:
            continue
        inputs, outputs = signal_pins(masters[spares[name]["master"]])
        for pin in inputs + outputs:
            before = source(reference_pins, reference_drivers, name, pin)
            after = source(pin_net, drivers, name, pin)
            if before != after:
                moved.append(f"{name}/{pin} from {before} to {after}")
    progress(f"{len(moved)} spare pins have another driver than in the reference, "
             f"{sum(1 for item in moved if item.split('/')[0] in taken)} of them on used spares")
    moved = [item for item in moved if item.split("/")[0] not in taken]
    check(not moved, f"every pin of an unused spare has the driver that it has in the reference "
                     f"({len(moved)} differ{': ' + listed(moved, 3) if moved else ''})")


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a layout DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append",
                        help="settings file, repeated for files over the common one (default flow/settings.mk)")
    parser.add_argument("--spare-cells", help="spare list as in SPARE_CELLS, in place of the settings")
    parser.add_argument("--tie-master", help="tie cell master, in place of SPARE_TIE_CELL of the settings")
    parser.add_argument("--ties-per-cluster", type=int,
                        help="tie cells of a cluster, in place of the count that SPARE_TIE_FANOUT gives")
    parser.add_argument("--min-share", type=float, default=1.0)
    parser.add_argument("--max-share", type=float, default=3.0)
    parser.add_argument("--max-distance", type=float, default=30.0)
    parser.add_argument("--state", choices=("unused", "eco"), default="unused")
    parser.add_argument("--max-tie-fanout", type=int, default=32)
    parser.add_argument("--reference")
    parser.add_argument("--reference-nets", action="store_true")
    args = parser.parse_args()
    if args.reference_nets and not args.reference:
        parser.error("--reference-nets needs --reference")

    # Read the spare list, the LEFs and the DEF
    settings = {}
    if args.spare_cells:
        source = "--spare-cells"
        text = args.spare_cells
    else:
        paths = args.settings or [os.path.join(REPOSITORY, "flow", "settings.mk")]
        source = " and ".join(paths)
        settings = read_settings(paths)
        text = settings.get("SPARE_CELLS")
        if text is None:
            raise Unreadable(f"SPARE_CELLS is not set in {source}")
    suffix = "_ASAP7_75t_" + settings.get("SPARE_VT", "R")
    text = " ".join(text.split())
    expected = spare_list(text, suffix)
    tie_master = args.tie_master or settings.get("SPARE_TIE_CELL", "TIELOx1") + suffix
    progress(f"spare list from {source}: {text}, tie cell {tie_master}")
    masters, sites = read_lefs(args.lef)
    progress(f"{len(masters)} masters and {len(sites)} sites from {len(args.lef)} LEFs")
    for master in list(expected) + [tie_master]:
        if master not in masters:
            raise Unreadable(f"spare master {master} is in no LEF")

    # Count the tie cells of a cluster as the spare stage does, from the inputs and the fanout of a tie cell
    ties = args.ties_per_cluster
    if ties is None and "SPARE_TIE_FANOUT" in settings:
        inputs = sum(count * len(signal_pins(masters[master])[0]) for master, count in expected.items())
        ties = -(-inputs // int(settings["SPARE_TIE_FANOUT"]))
        progress(f"{inputs} spare inputs a cluster at most {settings['SPARE_TIE_FANOUT']} a tie cell "
                 f"(SPARE_TIE_FANOUT), so {ties} tie cells a cluster")
    elif ties is None:
        ties = 2
        progress("no SPARE_TIE_FANOUT in the settings, so 2 tie cells a cluster")
    progress(f"reading {args.def_file}, state {args.state}")
    design = read_def(args.def_file)
    progress(f"{len(design['components'])} components, {len(design['rows'])} rows, {len(design['nets'])} nets")

    # Check the spare set and its share
    spares = spare_cells(design, masters, "DEF")
    share = check_inventory(design, spares, expected, tie_master, ties)
    check_share(share, len(spares), args.min_share, args.max_share)

    # Check the reach of the clusters over the rows
    check_distance(design, spares, sites, args.max_distance)

    # Check the ties and, after an ECO, list the spares it used
    pin_net, drivers, taken = check_ties(design, spares, masters, args.state, tie_master, args.max_tie_fanout)

    if args.reference:
        check_reference(args.reference, spares, masters, pin_net, drivers, set(taken), tie_master,
                        args.reference_nets)
    else:
        progress("no reference DEF given, so spares are not compared with their stage's DEF")

    if failures:
        print(f"spare_cells: FAIL {len(failures)} checks failed: " + " | ".join(failures))
        sys.exit(1)
    print("spare_cells: PASS")


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError) as error:
        print(f"spare_cells: FAIL cannot check: {error}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("spare_cells: FAIL the check stopped on an error")
        sys.exit(1)
