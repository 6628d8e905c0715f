# Fan-in cones of registers

import argparse
import re
import sys

# Outputs of the kit's cells and of the SRAM macro
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
SEQUENTIAL = re.compile(r"DFF|SDF|DHL|DLL|ICG|fakeram")


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        instances[name] = (cell, pins)
    return instances


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist")
    parser.add_argument("--registers", required=True, help="regular expression on the register instance names")
    args = parser.parse_args()

    # Drivers of every net
    instances = read_netlist(args.netlist)
    print(f"fanin_cones: {len(instances)} cells in {args.netlist}")
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(pin):
                driver[net] = name

    # Walk back from each register's data input to registers, clock gates, macros and ports
    pattern = re.compile(args.registers)
    registers = [name for name, (cell, pins) in instances.items()
                 if pattern.search(name) and SEQUENTIAL.search(cell) and "D" in pins]
    if not registers:
        print("fanin_cones: FAIL no register matches")
        return 1
    cone = set()
    stack = [instances[name][1]["D"] for name in registers]
    while stack:
        source = driver.get(stack.pop())
        if source is None or source in cone or SEQUENTIAL.search(instances[source][0]):
            continue
        cone.add(source)
        stack.extend(net for pin, net in instances[source][1].items() if not is_output(pin))
    share = 100 * len(cone) / len(instances)
    print(f"fanin_cones: {len(registers)} registers, {len(cone)} logic cells in their fan-in cones, "
          f"{share:.1f}% of the cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
