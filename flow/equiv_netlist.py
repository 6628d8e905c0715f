#!/usr/bin/env python3
"""Routed netlist for the equivalence check

usage: equiv_netlist.py ROUTED.v OUT.v

1. The scan outputs become plain wires, since the reference has no such ports.
2. The clock tree step copies each clock gate that drives many registers, one copy per slice of its registers
   (flow/cts.tcl), and names each copy GATE_cloneN. The equivalence checker pairs registers and clock gates one to
   one, and finds no partner for a copy. Each copy is therefore folded back into its gate: the copy is removed and
   its output net is driven from the gate's output. That is only sound if the copy computes the gate's function, so
   the script first proves it by structure: the copy must have the gate's cell, and each of its inputs (clock,
   enable and test enable) must reach the same net as the gate's input through buffers and pairs of inverters
   alone. A copy that fails this ends the script with an error, and no netlist is written.
"""

import re
import sys

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
GATE_INPUTS = ("CLK", "ENA", "SE")


def fail(message):
    sys.exit("equiv_netlist: FAIL " + message)


def split_statements(body):
    """Statements of the module body, each with its text"""
    return [s + ";" for s in body.split(";")]


def net_name(text):
    return text.strip()


def main(source, target):
    text = open(source).read()
    header_end = text.index(";")
    header = re.sub(r",\s*scan_out\b", "", text[:header_end])
    body, count = re.subn(r"\boutput\s+\[16:0\]\s+scan_out;", "wire [16:0] scan_out;", text[header_end:], count=1)
    if count != 1 or "scan_out" in header:
        fail("scan_out port not found in " + source)

    # Read every cell instance: its cell, its name and its pins
    statements = split_statements(body[1:])
    instances = {}
    drivers = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "assign", "module", "inout"):
            continue
        cell, name, pins = match.group(1), match.group(2).strip(), dict(
            (pin, net_name(net)) for pin, net in PIN.findall(match.group(3)))
        instances[name] = (cell, pins, index)
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    if not instances:
        fail("no cell instances read from " + source)

    def root(net):
        """Follow a net back through buffers and inverter pairs to the net that they copy"""
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            cell, pins, _ = instances[drivers[net]]
            if BUFFER.match(cell):
                net = pins["A"]
                continue
            if INVERTER.match(cell) and pins["A"] in drivers:
                first_cell, first_pins, _ = instances[drivers[pins["A"]]]
                if INVERTER.match(first_cell):
                    net = first_pins["A"]
                    continue
            break
        return net

    # Fold each clock gate copy into its gate
    removed = set()
    assigns = []
    for name, (cell, pins, index) in sorted(instances.items()):
        match = re.match(r"^(\\?\S+)_clone\d+$", name)
        if not match or not cell.startswith("ICG"):
            continue
        gate_name = match.group(1)
        if gate_name not in instances:
            fail("clock gate copy %s has no gate %s" % (name, gate_name))
        gate_cell, gate_pins, _ = instances[gate_name]
        if gate_cell.split("_ASAP7")[0] != cell.split("_ASAP7")[0]:
            fail("clock gate copy %s is a %s and its gate a %s" % (name, cell, gate_cell))
        for pin in GATE_INPUTS:
            if root(pins[pin]) != root(gate_pins[pin]):
                fail("clock gate copy %s: %s reaches %s, its gate's reaches %s"
                     % (name, pin, root(pins[pin]), root(gate_pins[pin])))
        removed.add(index)
        assigns.append("  assign %s = %s;" % (with_space(pins["GCLK"]), with_space(gate_pins["GCLK"])))

    kept = [s for i, s in enumerate(statements) if i not in removed]
    end = kept.pop()
    if "endmodule" not in end:
        fail("module end not found in " + source)
    out = header + ";" + "".join(kept) + "\n" + "\n".join(assigns) + "\nendmodule\n"
    open(target, "w").write(out)
    print("equiv_netlist: folded %d clock gate copies into their gates" % len(assigns))
    print("equiv_netlist: wrote " + target)


def with_space(net):
    return net + " " if net.startswith("\\") else net


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
