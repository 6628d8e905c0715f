#!/usr/bin/env python3
"""Cell counts of the ARE block by unit and by class"""

import argparse
import collections
import re
import sys
import time

# Register groups by instance path, the first match wins
UNITS = [
    ("write queues", r"u_issue\.(g_side\[\d+\]\.g_entry\[\d+\]\.|entry_valid|head|tail|queue_count|head_half)"),
    ("issue and bank schedule", r"u_issue\."),
    ("candidates", r"u_tracker\.(cand_|scan_after)"),
    ("tracker state", r"u_tracker\."),
    ("ingress register", r"u_ingress\."),
    ("SRAM macros", r"u_bank\d\.g_macro\[\d+\]\.u_sram\.u_ram$"),
    ("bank registers and side multiplexers", r"u_(bank\d|side_west|side_east)\."),
    ("operand, result and history registers", r"u_adder\.(operand_|result|g_history|u_\w+_gate)"),
    ("adder lanes", r"u_adder\.g_lane\[\d+\]\.u_fadd\."),
    ("egress", r"u_egress\."),
    ("control", r"u_(regs|ahb|cdc|reset_sync)\."),
]

# Ports by the unit that drives or reads them
PORT_UNITS = [
    ("ingress register", r"in_"),
    ("egress", r"out_"),
    ("control", r"(h\w+|rst_n|clk|scan_en|scan_in|scan_out)(\[\d+\])?$"),
]

# Classes of placed cells by the names and masters that the flow's stages give them
CLASSES = [
    ("spare cells", r"spare_\d+_\w+_\d+", r"\w+_ASAP7_75t_(R|L|SL)"),
    ("fill", r"FILLER_\d+_\d+", r"FILLER(xp5)?_ASAP7_75t_(R|L|SL)"),
    ("decap", r"FILLER_\d+_\d+", r"DECAPx\d+_ASAP7_75t_(R|L|SL)"),
    ("taps", r"TAP_TAPCELL_ROW_\d+(_\d+)*", r"TAPCELL_ASAP7_75t_R"),
    ("end caps", r"PHY_EDGE_ROW_\d+(_\d+)*_(Left|Right)_\d+", r"TAPCELL_ASAP7_75t_R"),
    ("SRAM macros", r"u_bank\d\.g_macro\[\d+\]\.u_sram\.u_ram", r"fakeram_256x128"),
    ("clock trunk", r"clock_trunk_buffer_\d+", r"BUFx16f_ASAP7_75t_R"),
    ("SRAM clock buffers", r"bank\d_sram_clock_buffer", r"BUFx\d+f?_ASAP7_75t_R"),
    ("clock tree buffers", r"clkbuf_\S+", r"BUFx\d+f?_ASAP7_75t_R"),
    ("clock gates", r"u_\S+\.u_icg(_clone\d+)?", r"ICGx\d+_ASAP7_75t_R"),
    ("flops", r"u_\S+", r"SDFHx\d+_ASAP7_75t_R"),
    ("hold buffers", r"hold\d+", r"(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)"),
    ("scan enable tree", r"scan_enable_buffer_\d+_\d+", r"BUFx\d+f?_ASAP7_75t_(R|L|SL)"),
    ("repair buffers", r"(rebuffer|load_slew)\d+", r"((BUF|INV)x\d+f?|CKINVDCx\d+(p\d+)?|HB\dxp67)_ASAP7_75t_(R|L|SL)"),
    ("repair logic", r"remap\d+", r"(?!ICG|SDF|DFF|DHL|DLL|TAP|FILLER|DECAP|TIE)[A-Z]\w*_ASAP7_75t_(R|L|SL)"),
    ("port buffers", r"(input|output)\d+", r"(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)"),
    ("tie cells", r"(_\d+_|u_\S+)", r"TIE(HI|LO)x1_ASAP7_75t_(R|L|SL)"),
    ("logic", r"(_\d+_|u_\S+)", r"(?!ICG|SDF|DFF|DHL|DLL|TAP|FILLER|DECAP|TIE)[A-Z]\w*_ASAP7_75t_(R|L|SL)"),
]
# Count the logic that drives an SRAM with the bank registers, since the SRAM is no register group of its own
VOTE_AS = {"SRAM macros": "bank registers and side multiplexers"}
NOT_PLACED_CELLS = {"fill", "decap", "taps", "end caps", "SRAM macros"}
PASSING = {"hold buffers", "repair buffers", "port buffers", "scan enable tree"}

started = time.time()


def progress(message):
    print(f"cell_classes: [{time.time() - started:5.1f} s] {message}", flush=True)


def unit_of(name, table=UNITS):
    for unit, pattern in table:
        if re.match(pattern, name):
            return unit
    return None


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                    directions[master].setdefault(re.sub(r"\[\d+\]$", "", pin), words[1])
    return directions


def read_areas(lef_files):
    """Area of each LEF master, in um2"""
    areas = {}
    master = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY" and master:
                    areas[master] = float(words[1]) * float(words[3])
    return areas


def direction(pins, pin):
    return pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))


def read_verilog(path):
    """Instances of a flat netlist: name, master and pin connections"""
    instances = {}
    ports = set()
    head = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    connection = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")
    current = None
    with open(path) as text:
        for line in text:
            declaration = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", line)
            if declaration:
                ports.add(declaration.group(3))
                continue
            match = head.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                current = {"master": match.group(1), "pins": {}}
                instances[match.group(2).lstrip("\\")] = current
                continue
            if current is not None:
                match = connection.match(line)
                if match:
                    value = match.group(2).strip()
                    nets = [value] if not value.startswith("{") else value.strip("{} ").split(",")
                    nets = [net.strip().lstrip("\\").strip() for net in nets]
                    for index, net in enumerate(nets):
                        pin = match.group(1) if len(nets) == 1 else f"{match.group(1)}[{len(nets) - 1 - index}]"
                        if net and not re.fullmatch(r"\d+'[bh][0-9a-fA-FxzXZ]+", net):
                            current["pins"][pin] = net
                elif line.strip() == ");":
                    current = None
    return instances, ports


def read_def(path, with_nets, locations=None):
    """Components and, if asked, net connections of a DEF"""
    components = {}
    nets = {}
    section = None
    net = None
    port = None
    scale = 1000.0
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            if words[0] in ("COMPONENTS", "NETS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                name = words[1].replace("\\", "")
                components[name] = words[2]
                if locations is not None:
                    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    if placed:
                        locations[name] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
            elif section == "PINS" and locations is not None:
                if words[0] == "-":
                    port = words[1].replace("\\", "")
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if placed and port:
                    locations[f"port:{port}"] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
            elif section == "NETS" and with_nets:
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    nets[net] = []
                elif words[0] in ("+", "NEW"):
                    net = None
                if net is not None:
                    body = line.split("+")[0]
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", body):
                        nets[net].append((instance.replace("\\", ""), pin))
                    if "+" in line or line.rstrip().endswith(";"):
                        net = None
    return components, nets


def classify(name, master):
    for label, name_pattern, master_pattern in CLASSES:
        if re.fullmatch(name_pattern, name) and re.fullmatch(master_pattern, master):
            return label
    return None


def synth_units(netlist, directions):
    """Cells and flops of the synthesized netlist by unit, logic counted with the registers or ports it feeds"""
    progress(f"reading {netlist}")
    instances, ports = read_verilog(netlist)
    progress(f"{len(instances)} instances, {len(ports)} ports")
    label = {}
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for name, instance in instances.items():
        pins = directions.get(instance["master"])
        if pins is None:
            sys.exit(f"cell_classes: FAIL no LEF view of {instance['master']} ({name})")
        for pin, net in instance["pins"].items():
            if pin not in pins and re.sub(r"\[\d+\]$", "", pin) not in pins:
                sys.exit(f"cell_classes: FAIL pin {pin} of {instance['master']} is not in its LEF ({name})")
            (drivers if direction(pins, pin) == "OUTPUT" else loads)[net].append(name)
        if not re.fullmatch(r"_\d+_", name):
            unit = unit_of(name)
            if unit is None:
                sys.exit(f"cell_classes: FAIL unclassified instance {name} ({instance['master']})")
            label[name] = unit
    for net in list(drivers):
        if re.sub(r"\[\d+\]$", "", net) in ports:
            unit = unit_of(net, PORT_UNITS)
            if unit is None:
                sys.exit(f"cell_classes: FAIL port {net} belongs to no unit")
            label[f"port:{net}"] = unit
            loads[net].append(f"port:{net}")

    # Label logic by the registers and ports that its outputs reach first, a level a pass
    outputs = {name: [net for pin, net in instance["pins"].items()
                      if direction(directions[instance["master"]], pin) == "OUTPUT"]
               for name, instance in instances.items()}
    # Give each cell the unit that most of its neighbours have, until no more are found
    def spread(unlabeled, neighbours, vote_as):
        passes = 0
        while unlabeled:
            passes += 1
            found = {}
            for name in unlabeled:
                votes = collections.Counter(vote_as.get(label[other], label[other]) for other in neighbours(name)
                                            if other in label)
                if votes:
                    found[name] = votes.most_common(1)[0][0]
            if not found:
                break
            label.update(found)
            unlabeled = [name for name in unlabeled if name not in label]
        return unlabeled, passes

    unlabeled, passes = spread([name for name in instances if name not in label],
                               lambda name: (load for net in outputs[name] for load in loads[net]), VOTE_AS)
    progress(f"logic labeled by its loads in {passes} passes, {len(unlabeled)} left")

    # Label logic that reaches no register or port by the cells that drive it
    inputs = {name: [net for pin, net in instance["pins"].items()
                     if direction(directions[instance["master"]], pin) != "OUTPUT"]
              for name, instance in instances.items()}
    unlabeled, _ = spread(unlabeled, lambda name: (driver for net in inputs[name] for driver in drivers[net]), {})
    if unlabeled:
        sys.exit(f"cell_classes: FAIL {len(unlabeled)} cells reach no unit, such as {unlabeled[:3]}")

    cells = collections.Counter()
    flops = collections.Counter()
    for name, instance in instances.items():
        cells[label[name]] += 1
        if instance["master"].startswith(("DFF", "SDF")):
            flops[label[name]] += 1
    return cells, flops, label


def placed_classes(def_file, areas):
    progress(f"reading the components of {def_file}")
    components, _ = read_def(def_file, with_nets=False)
    classes = collections.Counter()
    class_areas = collections.Counter()
    for name, master in components.items():
        label = classify(name, master)
        if label is None:
            sys.exit(f"cell_classes: FAIL unclassified cell {name} ({master}) in {def_file}")
        if master not in areas:
            sys.exit(f"cell_classes: FAIL no LEF size for {master} of {name} in {def_file}")
        classes[label] += 1
        class_areas[label] += areas[master]
    progress(f"{len(components)} components in {len(classes)} classes")
    return classes, components, class_areas


def hold_groups(components, nets, directions, logic_units):
    """Hold buffers by the register groups and pins that their chains end on"""
    output_net = {}
    input_net = {}
    driver = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if direction(directions[components[instance]], pin) == "OUTPUT":
                output_net[instance] = net
                driver[net] = instance
            elif pin == "A":
                input_net[instance] = net
    label = {name: classify(name, master) for name, master in components.items()}
    holds = sorted(name for name in components if label[name] == "hold buffers")
    progress(f"tracing {len(holds)} hold buffers to their sinks, through buffers and inverters")

    # Follow each buffer's output through further buffers and inverters to the pins that it serves
    # The inverters are mostly those behind the scan flops, which have only an inverted output.
    groups = collections.Counter()
    served = collections.defaultdict(set)
    for hold in holds:
        sinks = set()
        stack = [hold]
        seen = set()
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for instance, pin in nets.get(output_net.get(cell), []):
                if instance == cell:
                    continue
                if instance != "PIN" and (label[instance] in PASSING or label[instance] == "logic"
                                          and re.match(r"(INV|BUF)x", components[instance])):
                    stack.append(instance)
                else:
                    sinks.add((instance, pin))
        kinds = set()
        for instance, pin in sinks:
            if instance == "PIN":
                kinds.add((unit_of(pin, PORT_UNITS), "output port"))
            elif label[instance] in ("flops", "SRAM macros", "clock gates"):
                kinds.add((unit_of(instance), pin.split("[")[0]))
            else:
                kinds.add((pin_unit(instance, pin, label, logic_units), "logic input" if label[instance] in
                           ("logic", "tie cells") and instance in logic_units else "input"))
        if not sinks or None in {unit for unit, _ in kinds}:
            sys.exit(f"cell_classes: FAIL hold buffer {hold} serves no known sink ({sorted(sinks)[:3]})")
        pins = {pin for _, pin in kinds}
        key = kinds.pop() if len(kinds) == 1 else ("several groups", pins.pop() if len(pins) == 1 else "mixed")
        groups[key] += 1
        served[key] |= sinks

    # Measure the chains of hold buffers in series
    lengths = collections.Counter()
    is_hold = set(holds)
    for hold in holds:
        if driver.get(input_net.get(hold)) in is_hold:
            continue
        length = 1
        cell = hold
        while True:
            following = [instance for instance, pin in nets.get(output_net.get(cell), [])
                         if instance in is_hold and instance != cell]
            if len(following) != 1:
                length += len(following)
                break
            cell = following[0]
            length += 1
        lengths[length] += 1
    progress(f"{sum(lengths.values())} chains of up to {max(lengths) if lengths else 0} hold buffers")

    # Split the scan inputs by whether the flop that drives them hangs on the same clock net
    pin_net = {(instance, pin): net for net, pins in nets.items() for instance, pin in pins if instance != "PIN"}
    scan_inputs = collections.Counter()
    for flop in components:
        if label[flop] != "flops":
            continue
        net = pin_net.get((flop, "SI"))
        buffered = False
        source = None
        for _ in range(64):
            source = driver.get(net)
            if source is None or not (label[source] in PASSING or label[source] == "logic"
                                      and re.match(r"(INV|BUF)x", components[source])):
                break
            buffered |= source in is_hold
            net = pin_net.get((source, "A"))
        if source is not None and label[source] == "flops":
            same = pin_net.get((source, "CLK")) == pin_net.get((flop, "CLK"))
            scan_inputs[("same clock net" if same else "another clock net", buffered)] += 1
        else:
            scan_inputs[("a scan_in port", buffered)] += 1
    return groups, served, lengths, scan_inputs


def pin_unit(instance, pin, label, logic_units):
    """Register group of a pin, the unit of a port or logic cell, or else the class of the cell"""
    if instance == "PIN":
        return unit_of(pin, PORT_UNITS)
    if label[instance] in ("flops", "SRAM macros", "clock gates"):
        return unit_of(instance)
    if label[instance] in ("logic", "tie cells") and instance in logic_units:
        return logic_units[instance]
    return label[instance]


def repair_groups(components, nets, directions, logic_units, locations):
    """Repair buffers by the net tree that they belong to, from its root driver to the pins at its ends"""
    label = {name: classify(name, master) for name, master in components.items()}
    driver = {}
    output_net = {}
    input_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if direction(directions[components[instance]], pin) == "OUTPUT":
                if net in driver:
                    sys.exit(f"cell_classes: FAIL net {net} has two drivers, {driver[net]} and {instance}")
                driver[net] = (instance, pin)
                output_net[instance] = net
            elif label[instance] in PASSING:
                input_net[instance] = net
    for net, pins in nets.items():
        ports = [pin for instance, pin in pins if instance == "PIN"]
        if net not in driver and ports:
            driver[net] = ("PIN", ports[0])
    driven = {source: net for net, source in driver.items()}
    repairs = sorted(name for name in components if label[name] == "repair buffers")
    progress(f"tracing {len(repairs)} repair buffers up to the cells and ports that drive their trees")

    # Walk up through buffers to the driver of each tree
    roots = {}
    for repair in repairs:
        cell = repair
        seen = set()
        while label.get(cell) in PASSING and cell not in seen:
            seen.add(cell)
            net = input_net.get(cell)
            if net not in driver:
                sys.exit(f"cell_classes: FAIL the input of {cell} has no driver (net {net})")
            cell, pin = driver[net]
        if cell in seen:
            sys.exit(f"cell_classes: FAIL buffers {sorted(seen)[:3]} form a loop")
        roots[repair] = (cell, pin)

    # Walk down each tree to the pins that it serves
    trees = []
    for cell, pin in sorted(set(roots.values())):
        net = driven[(cell, pin)]
        tree = {"root": cell, "pin": pin, "net": net, "cells": collections.Counter(), "buffers": [], "sinks": set()}
        stack = [net]
        while stack:
            for instance, sink_pin in nets.get(stack.pop(), []):
                if (instance, sink_pin) == (cell, pin) or instance != "PIN" and \
                        direction(directions[components[instance]], sink_pin) == "OUTPUT":
                    continue
                if instance != "PIN" and label[instance] in PASSING:
                    tree["cells"][label[instance]] += 1
                    if label[instance] == "repair buffers":
                        tree["buffers"].append(instance)
                    if instance in output_net:
                        stack.append(output_net[instance])
                else:
                    tree["sinks"].add((instance, sink_pin))
        trees.append(tree)
    if sum(len(tree["buffers"]) for tree in trees) != len(repairs):
        sys.exit("cell_classes: FAIL the trees do not hold every repair buffer exactly once")

    # Give each tree its units and size
    for tree in trees:
        tree["class"] = "input port" if tree["root"] == "PIN" else label[tree["root"]]
        tree["unit"] = pin_unit(tree["root"], tree["pin"], label, logic_units)
        tree["sink units"] = collections.Counter(pin_unit(instance, pin, label, logic_units)
                                                 for instance, pin in tree["sinks"])
        if tree["unit"] is None or None in tree["sink units"]:
            sys.exit(f"cell_classes: FAIL the tree of {tree['root']} {tree['pin']} has a pin of no unit")
        points = [locations.get(f"port:{tree['pin']}" if tree["root"] == "PIN" else tree["root"])]
        points += [locations.get(f"port:{pin}" if instance == "PIN" else instance) for instance, pin in tree["sinks"]]
        points = [point for point in points if point]
        tree["span"] = round(max(x for x, _ in points) - min(x for x, _ in points)
                             + max(y for _, y in points) - min(y for _, y in points)) if points else 0
        tree["rebuffer"] = sum(1 for name in tree["buffers"] if name.startswith("rebuffer"))
        tree["load_slew"] = len(tree["buffers"]) - tree["rebuffer"]
    trees.sort(key=lambda tree: (-len(tree["buffers"]), tree["root"], tree["pin"]))
    dangling = [name for name in repairs if not any(instance != name for instance, _ in
                                                    nets.get(output_net.get(name), []))]
    progress(f"{len(trees)} trees, {len(dangling)} repair buffers drive no pin")
    return trees, dangling


def print_table(title, rows, columns):
    """Print rows under their columns, numbers to the right and floats with one decimal"""
    rows = [[f"{value:.1f}" if isinstance(value, float) else value for value in row] for row in rows]
    numeric = [[isinstance(value, int) or re.fullmatch(r"-?\d+\.\d", str(value)) is not None for value in row]
               for row in rows]
    print(f"\n{title}")
    widths = [max(len(str(row[index])) for row in rows + [columns]) for index in range(len(columns))]
    print("  ".join(str(value).ljust(width) for value, width in zip(columns, widths)))
    for row, flags in zip(rows, numeric):
        print("  ".join(str(value).rjust(width) if flag else str(value).ljust(width)
                        for value, width, flag in zip(row, widths, flags)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--synth", help="synthesized netlist, counted by unit")
    parser.add_argument("--def", dest="def_files", action="append", default=[],
                        help="placed or routed DEF, counted by class; the last one also gets its hold and repair "
                             "buffers traced")
    parser.add_argument("--repair-trees", type=int, default=30, help="largest repair buffer trees to list")
    parser.add_argument("--max-hold-buffers", type=int, help="fail when the last DEF holds more hold buffers")
    args = parser.parse_args()
    if not args.synth and not args.def_files:
        sys.exit("cell_classes: FAIL give --synth, --def or both")
    if args.max_hold_buffers is not None and not args.def_files:
        sys.exit("cell_classes: FAIL --max-hold-buffers needs a --def to count")
    directions = read_directions(args.lef)
    progress(f"{len(directions)} LEF masters")

    logic_units = {}
    if args.synth:
        cells, flops, logic_units = synth_units(args.synth, directions)
        rows = [(unit, cells[unit], flops[unit]) for unit, _ in UNITS]
        rows.append(("total", sum(cells.values()), sum(flops.values())))
        print_table(f"Synthesized cells by unit ({args.synth})", rows, ("unit", "cells", "flops"))

    if args.def_files:
        areas = read_areas(args.lef)
        placed_components = [placed_classes(path, areas) for path in args.def_files]
        counts = [placed[0] for placed in placed_components]
        rows = []
        for label, _, _ in CLASSES:
            if label not in [row[0] for row in rows]:
                rows.append((label, *[count[label] for count in counts]))
        placed = [sum(count[label] for label in count if label not in NOT_PLACED_CELLS) for count in counts]
        rows.append(("placed cells (no fill, decap, taps or SRAMs)", *placed))
        rows.append(("all components", *[sum(count.values()) for count in counts]))
        print_table("Cells by class", rows, ("class", *args.def_files))
        class_areas = [placed[2] for placed in placed_components]
        rows = [(row[0], *[float(area[row[0]]) for area in class_areas]) for row in rows[:-2]]
        rows.append(("cell area (no fill, decap, taps or SRAMs)",
                     *[float(sum(area[label] for label in area if label not in NOT_PLACED_CELLS))
                       for area in class_areas]))
        print_table("Cell area by class, um2", rows, ("class", *args.def_files))

        progress(f"reading the nets of {args.def_files[-1]}")
        locations = {}
        components, nets = read_def(args.def_files[-1], with_nets=True, locations=locations)
        groups, served, lengths, scan_inputs = hold_groups(components, nets, directions, logic_units)
        rows = [(unit, pin, count, len(served[(unit, pin)])) for (unit, pin), count in groups.most_common()]
        rows.append(("total", "", sum(groups.values()), len(set().union(*served.values()))))
        print_table("Hold buffer chains by length", sorted(lengths.items()), ("buffers", "chains"))
        print_table(f"Hold buffers by the pins that they serve ({args.def_files[-1]})", rows,
                    ("register group", "pin", "buffers", "pins"))
        rows = [(source, scan_inputs[(source, True)], scan_inputs[(source, False)])
                for source in ("same clock net", "another clock net", "a scan_in port")]
        print_table("Scan inputs by the clock net of the flop that drives them", rows,
                    ("driver", "with hold buffers", "without"))

        # Trace the repair buffers to the roots of their trees
        trees, dangling = repair_groups(components, nets, directions, logic_units, locations)
        rows = []
        for tree in trees[:args.repair_trees]:
            sink_units = ", ".join(f"{unit} {count}" for unit, count in tree["sink units"].most_common(3))
            if len(tree["sink units"]) > 3:
                sink_units += f", {len(tree['sink units']) - 3} more"
            rows.append((tree["root"] if tree["root"] != "PIN" else "port", tree["pin"], tree["class"], tree["unit"],
                         len(tree["buffers"]), tree["rebuffer"], tree["load_slew"], tree["cells"]["hold buffers"],
                         len(tree["sinks"]), tree["span"], tree["net"], sink_units))
        print_table(f"Largest repair buffer trees ({args.def_files[-1]})", rows,
                    ("root", "pin", "root class", "root unit", "repair", "rebuffer", "load_slew", "hold", "sinks",
                     "span um", "root net", "sink units"))

        # Count the buffers of each large tree that every stage's DEF holds
        stage_names = [set(placed[1]) for placed in placed_components]
        rows = [(tree["root"] if tree["root"] != "PIN" else "port", tree["pin"],
                 *[sum(1 for name in tree["buffers"] if name in names) for names in stage_names])
                for tree in trees[:args.repair_trees]]
        print_table("Buffers of the largest trees present at each stage", rows,
                    ("root", "pin", *[path.rsplit("/", 1)[-1] for path in args.def_files]))

        summary = collections.defaultdict(collections.Counter)
        for tree in trees:
            entry = summary[(tree["unit"], tree["class"])]
            entry["trees"] += 1
            entry["repair"] += len(tree["buffers"])
            entry["rebuffer"] += tree["rebuffer"]
            entry["load_slew"] += tree["load_slew"]
            entry["sinks"] += len(tree["sinks"])
        rows = [(unit, kind, entry["trees"], entry["repair"], entry["rebuffer"], entry["load_slew"], entry["sinks"])
                for (unit, kind), entry in sorted(summary.items(), key=lambda item: -item[1]["repair"])]
        rows.append(("total", "", len(trees), sum(len(tree["buffers"]) for tree in trees),
                     sum(tree["rebuffer"] for tree in trees), sum(tree["load_slew"] for tree in trees),
                     sum(len(tree["sinks"]) for tree in trees)))
        print_table("Repair buffer trees by the unit of their root", rows,
                    ("root unit", "root class", "trees", "repair", "rebuffer", "load_slew", "sinks"))
        if dangling:
            print(f"\n{len(dangling)} repair buffers drive no pin: {' '.join(dangling[:10])}")

    # Hold the last DEF to the hold buffer limit
    if args.max_hold_buffers is not None:
        holds = counts[-1]["hold buffers"]
        if holds > args.max_hold_buffers:
            sys.exit(f"cell_classes: FAIL {holds} hold buffers in {args.def_files[-1]}, "
                     f"more than the limit of {args.max_hold_buffers}")
        print(f"cell_classes: PASS {holds} hold buffers in {args.def_files[-1]}, limit {args.max_hold_buffers}")
    progress("done")


if __name__ == "__main__":
    main()
