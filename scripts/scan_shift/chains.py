#!/usr/bin/env python3
"""Traces the scan chains of a level's netlist and writes the table that the shift bench checks against."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(
    r"\\\S+(?:\s*\[\s*\d+\s*\])?"
    r"|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?"
    r"|\d+'[bhd][0-9a-fA-FxXzZ]+"
    r"|\d+"
    r"|[()\[\]{},.;:=]"
)

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
STORAGE = re.compile(r"^(DFF|DHL|DLL|SDF|ASYNC)")
CONSTANT = re.compile(r"^\d+'")

# every threshold voltage of a cell has the same pins
VT_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")


def key(token):
    return re.sub(r"\s+", "", token)


def bits(name, ranges):
    """Bit names of a declared bus, most significant first, as a concatenation lists them."""
    if name not in ranges:
        return [name]
    high, low = ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_directions(paths):
    """{module: {pin: 'input'|'output'}} and {module: {bus: (high, low)}} of cell and macro models."""
    directions, ranges = {}, {}
    header = re.compile(r"^\s*module\s+(\\?\S+?)\s*[(;#]")
    port = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);")
    for path in paths:
        module = None
        for line in Path(path).read_text(errors="replace").splitlines():
            found = header.match(line)
            if found:
                module = VT_SUFFIX.sub("", found.group(1))
                directions.setdefault(module, {})
                ranges.setdefault(module, {})
                continue
            found = port.match(line) if module else None
            if found:
                kind, high, low, names = found.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    if not name:
                        continue
                    directions[module][name] = kind
                    if high is not None:
                        ranges[module][name] = (int(high), int(low))
    return directions, ranges


class Netlist:
    def __init__(self, path, directions, bus_ranges):
        tokens = TOKEN.findall(Path(path).read_text())
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.assigns = {}
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(key(token))
        for statement in statements:
            self.statement(statement, directions, bus_ranges)

    def statement(self, words, directions, bus_ranges):
        while words and words[0] == "endmodule":
            words = words[1:]
        if not words or words[0] == "module":
            return
        head = words[0]
        if head in ("input", "output", "inout", "wire"):
            rest = words[1:]
            if rest and rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                rest = rest[5:]
            else:
                high = low = None
            for name in rest:
                if name == ",":
                    continue
                if high is not None:
                    self.ranges[name] = (high, low)
                if head == "input":
                    for bit in bits(name, self.ranges):
                        self.drivers[bit] = ("port", bit, None)
            return
        if head == "assign":
            self.assigns[words[1]] = words[3]
            return
        cell, instance = head, words[1]
        if len(words) < 3 or words[2] != "(":
            return
        self.cells[instance] = cell
        master = VT_SUFFIX.sub("", cell)
        pins = {}
        index = 3
        while index < len(words):
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            # .PIN( net | {a, b, ...} | )
            index += 3
            nets = []
            depth = 0
            while index < len(words):
                word = words[index]
                if word == "(":
                    depth += 1
                elif word == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif word not in ("{", "}", ","):
                    nets.append(word)
                index += 1
            index += 1
            pin_bits = bits(pin, bus_ranges.get(master, {}))
            if len(nets) == 1 and len(pin_bits) > 1:
                nets = bits(nets[0], self.ranges)
            if len(pin_bits) == 1 and not nets:
                continue
            if len(pin_bits) == 1 and len(nets) > 1:
                # a bus whose width the model sets by parameter
                pin_bits = [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
            if len(nets) != len(pin_bits):
                sys.exit(f"{instance}: pin {pin} of {cell} has {len(pin_bits)} bits and {len(nets)} nets")
            for pin_bit, net in zip(pin_bits, nets):
                pins[pin_bit] = net
                if directions.get(master, {}).get(pin) == "output":
                    self.drivers[net] = ("pin", instance, pin_bit)
        self.pins[instance] = pins

    def source(self, net):
        """Follows assigns to the net that is driven."""
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net

    def trace(self, net, through_gates=False):
        """(kind, name, pin, inversions) of what drives net, through buffers and inverters."""
        inversions = 0
        for _ in range(10000):
            net = self.source(net)
            if CONSTANT.match(net):
                return ("constant", net, None, inversions)
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven net", net, None, inversions)
            kind, instance, pin = driver
            if kind == "port":
                return driver + (inversions,)
            cell = self.cells[instance]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.pins[instance].get("A")
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.pins[instance].get("CLK")
            else:
                return ("pin", instance, pin, inversions)
            if net is None:
                return ("open input of", instance, None, inversions)
        sys.exit(f"trace from {net} does not end")

    def trace_pin(self, instance, pin, through_gates=False):
        net = self.pins[instance].get(pin)
        if net is None:
            return ("open pin", f"{instance}/{pin}", None, 0)
        return self.trace(net, through_gates)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def named(kind, name, pin):
    return f"{kind} {bare(name)}{'/' + pin if pin else ''}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--chain", action="append", default=[], metavar="CLOCK:I,J",
                        help="chains of a clock that run through this level's own flops")
    parser.add_argument("--partition", action="append", default=[], metavar="INSTANCE:FIRST",
                        help="a hardened partition whose chains are top chains FIRST onwards")
    parser.add_argument("--partition-table", help="chain table of the partition")
    parser.add_argument("--sync-first-stage", required=True, help="pattern of a synchronizer's first stage")
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--order", help="chain order to write, one flop a line")
    options = parser.parse_args()

    directions, bus_ranges = read_directions(options.models)
    netlist = Netlist(options.netlist, directions, bus_ranges)
    sync_first_stage = re.compile(options.sync_first_stage)
    faults = []

    expected_clock = {}
    for item in options.chain:
        clock, indices = item.split(":")
        for index in indices.split(","):
            expected_clock[int(index)] = clock

    # every scan flop's clock, enable and SI source
    flops = {name: cell for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    plain = [name for name, cell in netlist.cells.items() if STORAGE.match(cell) and name not in flops]
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, such as {bare(plain[0])} ({netlist.cells[plain[0]]})")

    clock_of = {}
    next_of = {}
    inverted_into = {}
    for name in flops:
        kind, source, pin, inversions = netlist.trace_pin(name, "CLK", through_gates=True)
        clock_of[name] = source if kind == "port" and inversions % 2 == 0 else named(kind, source, pin)
        kind, source, pin, inversions = netlist.trace_pin(name, "SE")
        if (kind, source, inversions % 2) != ("port", "scan_en", 0):
            faults.append(f"{bare(name)}: SE is driven by {named(kind, source, pin)}, not scan_en")
        if "SI" not in netlist.pins[name]:
            faults.append(f"{bare(name)}: SI is open")
            continue
        kind, source, pin, inversions = netlist.trace_pin(name, "SI")
        if kind == "port" and source.startswith("scan_in["):
            origin = source
        elif kind == "pin" and source in flops and pin == "QN":
            origin = source
        else:
            faults.append(f"{bare(name)}: SI is driven by {named(kind, source, pin)}")
            continue
        if origin in next_of:
            faults.append(f"{bare(origin)} feeds the SI of both {bare(next_of[origin])} and {bare(name)}")
            continue
        next_of[origin] = name
        inverted_into[name] = inversions % 2

    # clock gates pass the clock in shift
    for name, cell in netlist.cells.items():
        if CLOCK_GATE.match(cell):
            kind, source, pin, inversions = netlist.trace_pin(name, "SE")
            if (kind, source, inversions % 2) != ("port", "scan_en", 0):
                faults.append(f"clock gate {bare(name)}: SE is driven by {named(kind, source, pin)}, not scan_en")

    # each chain from its scan input to its scan output
    chains = []
    visited = set()
    for index in sorted(expected_clock):
        clock = expected_clock[index]
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        kind, last, pin, out_inversions = netlist.trace(port_out)
        members = []
        inversions = 0
        node = port_in
        while node in next_of and len(members) <= len(flops):
            node = next_of[node]
            if node in visited:
                faults.append(f"chain {index}: reaches {bare(node)} a second time")
                break
            visited.add(node)
            members.append(node)
            inversions += inverted_into[node] + 1
        if not members:
            faults.append(f"chain {index}: {port_in} drives no SI")
            continue
        if kind != "pin" or pin != "QN" or last != members[-1]:
            faults.append(f"chain {index}: {port_out} is driven by {named(kind, last, pin)}, "
                          f"and the chain from {port_in} stops at {bare(members[-1])} after {len(members)} flops")
            continue
        inversions += out_inversions
        strangers = [name for name in members if clock_of[name] != clock]
        if strangers:
            faults.append(f"chain {index}: {len(strangers)} flops are not clocked by {clock}, "
                          f"such as {bare(strangers[0])} ({clock_of[strangers[0]]})")
        if sync_first_stage.search(bare(members[-1])):
            faults.append(f"chain {index}: ends on the synchronizer stage {bare(members[-1])}")
        chains.append((index, clock, len(members), inversions % 2, members))

    unchained = [name for name in flops if name not in visited]
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, such as {bare(unchained[0])}")

    # partitions' chains through the top's wiring
    partition_rows = []
    if options.partition:
        for line in Path(options.partition_table).read_text().splitlines():
            index, clock, length, inverted = line.split()
            partition_rows.append((int(index), clock, int(length), int(inverted)))
    for item in options.partition:
        instance, first = item.split(":")
        first = int(first)
        if instance not in netlist.pins:
            faults.append(f"no partition {instance} in the netlist")
            continue
        for pin, port in (("scan_en", "scan_en"), ("core_clk", "core_clk"), ("ring_clk", "ring_clk")):
            kind, source, driver_pin, inversions = netlist.trace_pin(instance, pin)
            if (kind, source, inversions % 2) != ("port", port, 0):
                faults.append(f"{instance}/{pin} is driven by {named(kind, source, driver_pin)}, not {port}")
        for index, clock, length, inverted in partition_rows:
            top_index = first + index
            kind, source, pin, in_inversions = netlist.trace_pin(instance, f"scan_in[{index}]")
            if (kind, source) != ("port", f"scan_in[{top_index}]"):
                faults.append(f"{instance}/scan_in[{index}] is driven by {named(kind, source, pin)}, not scan_in[{top_index}]")
                continue
            kind, source, pin, out_inversions = netlist.trace(f"scan_out[{top_index}]")
            if (kind, source, pin) != ("pin", instance, f"scan_out[{index}]"):
                faults.append(f"scan_out[{top_index}] is driven by {named(kind, source, pin)}, not {instance}/scan_out[{index}]")
                continue
            chains.append((top_index, clock, length, (inverted + in_inversions + out_inversions) % 2, None))

    chains.sort()
    for index, clock, length, inverted, members in chains:
        where = f"{bare(members[0])} .. {bare(members[-1])}" if members else "through the partition"
        print(f"chain {index:2d} {clock:8s} {length:5d} flops, {'inverting' if inverted else 'in phase'}, {where}")
    for fault in faults:
        print(f"FAIL {fault}")

    with open(options.table, "w") as table:
        for index, clock, length, inverted, _ in chains:
            table.write(f"{index} {clock} {length} {inverted}\n")
    if options.order:
        with open(options.order, "w") as order:
            for index, clock, length, inverted, members in chains:
                for position, name in enumerate(members or []):
                    order.write(f"{index} {position} {bare(name)}\n")

    print(f"scan chains: {len(chains)} traced, {sum(row[2] for row in chains)} flops, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
