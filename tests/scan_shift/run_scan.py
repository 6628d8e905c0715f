#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

BENCH = Path(__file__).with_name("are_scan_tb.sv")
BENCH_TOP = "are_scan_tb"
CHAINS = 17
FABRIC_CHAIN = 16
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\d+\w*|HB\dxp67|CKBUFx\d+\w*)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\d+\w*|CKINVDCx\d+\w*)_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\d+\w*_ASAP7_75t_(R|L|SL)$")
TIE_CELL = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


# Read the netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            fail(f"netlist: cannot read '{text[position:match.start()].strip()[:40]}'")
        position = match.end()
        yield match.group(0)
    if text[position:].strip():
        fail(f"netlist: cannot read '{text[position:].strip()[:40]}'")


def net_name(tokens):
    """Join a net reference (name, name[3] or a constant) into one string."""
    name = "".join(tokens)
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Return instances as name -> (master, {pin: net}) and assigns as target -> source."""
    statements = []
    current = []
    for token in tokenize(Path(path).read_text()):
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule":
            if current:
                fail("netlist: statement left open at endmodule")
        else:
            current.append(token)
    if current:
        fail("netlist: file ends inside a statement")

    instances = {}
    assigns = {}
    for statement in statements:
        head = statement[0]
        if head in ("module", "input", "output", "inout", "wire"):
            continue
        if head == "assign":
            equals = statement.index("=")
            assigns[net_name(statement[1:equals])] = net_name(statement[equals + 1:])
            continue
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            fail(f"netlist: cannot read statement '{' '.join(statement[:6])}'")
        master, name = head, net_name([statement[1]])
        pins = {}
        body = statement[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                fail(f"netlist: cannot read the pins of {name}")
            pin = body[index + 1]
            depth = 1
            end = index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
            pins[pin] = net_name(body[index + 3:end - 1])
            index = end
        instances[name] = (master, pins)
    return instances, assigns


# Trace the chains

class Netlist:
    def __init__(self, instances, assigns):
        self.instances = instances
        self.assigns = assigns
        self.drivers = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)

    def driver(self, net):
        """Follow assigns to the instance pin that drives a net, or None for a port."""
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net, self.drivers.get(net)

    def trace_back(self, net):
        """Walk back through buffers and inverters; return the source net or flop, and the inversions."""
        inversions = 0
        while True:
            net, source = self.driver(net)
            if source is None:
                return net, None, inversions
            name, pin = source
            master, pins = self.instances[name]
            if BUFFER.match(master):
                net = pins["A"]
            elif INVERTER.match(master):
                inversions += 1
                net = pins["A"]
            elif SCAN_FLOP.match(master) and pin == "QN":
                return net, name, inversions
            else:
                fail(f"trace: net {net} is driven by {master} {name}.{pin}, not a scan path")

    def clock_port(self, flop):
        """Walk the clock pin back through buffers, inverters and clock gates to a port."""
        net = self.instances[flop][1]["CLK"]
        inversions = 0
        for _ in range(200):
            net, source = self.driver(net)
            if source is None:
                return net, inversions
            name, pin = source
            master, pins = self.instances[name]
            if BUFFER.match(master):
                net = pins["A"]
            elif INVERTER.match(master):
                inversions += 1
                net = pins["A"]
            elif CLOCK_GATE.match(master):
                net = pins["CLK"]
            else:
                return f"{master} {name}.{pin}", inversions
        return "a loop", inversions

    def trace_chain(self, index):
        """Return the flops from scan_in to scan_out and the chain's inversion count."""
        flops = []
        total = 0
        net, flop, inversions = self.trace_back(f"scan_out[{index}]")
        total += inversions
        while flop is not None:
            if flop in flops:
                fail(f"trace: chain {index} loops at {flop}")
            flops.append(flop)
            total += 1
            net, flop, inversions = self.trace_back(self.instances[flop][1]["SI"])
            total += inversions
        if net != f"scan_in[{index}]":
            fail(f"trace: chain {index} starts at {net}, not at scan_in[{index}]")
        flops.reverse()
        return flops, total


def read_chain_file(path):
    """Read the stitching order: a header, then chain, position and instance on each line."""
    chains = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "instance"]:
        fail(f"chains: {path} does not start with the header chain, position, instance")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"chains: cannot read line {number} of {path}: '{line}'")
        chain, position, instance = int(fields[0]), int(fields[1]), fields[2]
        chains.setdefault(chain, [])
        if position != len(chains[chain]):
            fail(f"chains: line {number} puts position {position} after {len(chains[chain])} flops of chain {chain}")
        chains[chain].append(instance)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"chains: {path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


# Make the stimulus

def pattern(chain, length):
    """Alternating bits, a walking one, a walking zero, then random bits seeded by the chain."""
    bits = [n % 2 for n in range(32)]
    bits += [1] + [0] * 31
    bits += [0] + [1] * 31
    generator = random.Random(chain + 1)
    bits += [generator.randint(0, 1) for _ in range(max(0, length - len(bits)))]
    return bits


def write_vectors(path, lengths, parities):
    """Write one word a cycle: scan inputs, expected scan outputs and compare mask."""
    span = max(lengths) + 96
    cycles = max(lengths) + span
    streams = [pattern(chain, cycles) for chain in range(CHAINS)]
    with open(path, "w") as vectors:
        for n in range(cycles):
            stimulus = expected = mask = 0
            for chain in range(CHAINS):
                stimulus |= streams[chain][n] << chain
                if n >= lengths[chain]:
                    expected |= (streams[chain][n - lengths[chain]] ^ parities[chain]) << chain
                    mask |= 1 << chain
            word = (stimulus << 2 * CHAINS) | (expected << CHAINS) | mask
            vectors.write(f"{word:013x}\n")
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="stitching order written by the scan stage")
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR"),
                        help="command with {files}, {top} and {args} in it; default $SCAN_SIMULATOR")
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()
    if not options.simulator:
        fail("no simulator command: give --simulator or set SCAN_SIMULATOR")
    for path in (options.netlist, options.chains, options.sram_model):
        if not Path(path).is_file():
            fail(f"missing file {path}")
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read the order and the netlist
    print(f"scan_shift: reading {options.chains}")
    order = read_chain_file(options.chains)
    print(f"scan_shift: reading {options.netlist}")
    netlist = Netlist(*read_netlist(options.netlist))
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    print(f"scan_shift: {len(netlist.instances)} instances, {len(scan_flops)} scan flops")

    # Leave out the spare flops, whose clock pin is tied off until an ECO clocks one
    spare_flops = {flop for flop in scan_flops if TIE_CELL.match(netlist.clock_port(flop)[0].split()[0])}
    scan_flops -= spare_flops
    print(f"scan_shift: {len(spare_flops)} spare flops with their clock tied off, left out of the chains")

    # Trace every chain and hold it to the stitching order and its clock
    lengths = []
    parities = []
    on_chains = set()
    for index in range(CHAINS):
        flops, inversions = netlist.trace_chain(index)
        if flops != order[index]:
            first = next((n for n, pair in enumerate(zip(flops, order[index])) if pair[0] != pair[1]),
                         min(len(flops), len(order[index])))
            fail(f"chain {index}: netlist and order differ at position {first} "
                 f"({len(flops)} flops traced, {len(order[index])} listed)")
        clock = "hclk" if index == FABRIC_CHAIN else "clk"
        for flop in flops:
            port, clock_inversions = netlist.clock_port(flop)
            if port != clock or clock_inversions % 2:
                fail(f"chain {index}: {flop} is clocked from {port}, not {clock}")
        on_chains.update(flops)
        lengths.append(len(flops))
        parities.append(inversions % 2)
        print(f"scan_shift: chain {index} on {clock}: {len(flops)} flops, {inversions} inversions")
    missing = scan_flops - on_chains
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    # Write the vectors and run the bench
    cycles = write_vectors(work / "vectors.hex", lengths, parities)
    print(f"scan_shift: {cycles} shift cycles, longest chain {max(lengths)}")
    files = [options.netlist, options.sram_model, str(BENCH)]
    command = options.simulator.format(files=" ".join(shlex.quote(f) for f in files), top=BENCH_TOP,
                                       args=f"+vectors={work / 'vectors.hex'} +cycles={cycles}")
    print(f"scan_shift: simulating, log in {work / 'simulation.log'}")
    try:
        with open(work / "simulation.log", "w") as log:
            process = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                     timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {options.timeout} s")
    output = (work / "simulation.log").read_text()
    if process.returncode != 0:
        print("\n".join(output.splitlines()[-20:]))
        fail(f"simulation exited with {process.returncode}")
    if "scan_shift: bench done" not in output:
        fail("the bench did not finish")

    # Judge each chain
    results = {}
    for match in re.finditer(r"scan_shift: chain (\d+) compared (\d+) mismatches (\d+) first (-?\d+)", output):
        results[int(match.group(1))] = tuple(int(group) for group in match.groups()[1:])
    failures = 0
    for index in range(CHAINS):
        if index not in results:
            fail(f"chain {index}: no result in the simulation log")
        compared, mismatches, first = results[index]
        if compared != cycles - lengths[index]:
            print(f"scan_shift: chain {index} FAIL compared {compared} bits, expected {cycles - lengths[index]}")
            failures += 1
        elif mismatches:
            print(f"scan_shift: chain {index} FAIL {mismatches} of {compared} bits wrong, first at cycle {first}")
            failures += 1
        else:
            print(f"scan_shift: chain {index} passed, {compared} bits after {lengths[index]} cycles")
    if failures:
        fail(f"{failures} of {CHAINS} chains")
    print(f"scan_shift: PASS, {CHAINS} chains, {sum(lengths)} flops")


if __name__ == "__main__":
    main()
