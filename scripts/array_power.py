#!/usr/bin/env python3
"""Power of the multiply arrays of one level, from a sign-off output folder.

Registers and clock gates keep their module path in their names, so they are
given to an array by name. Every other cell, synthesized or added in layout, is
given to an array when all the register, macro and port pins that it reaches
forward belong to that array. A cell that reaches an array and other logic is
left unattributed and listed. Cells that reach only other logic but are fed only
by one array's registers (the final adders behind the multipliers) are listed
apart, and counted only where they lie inside the array's module.
"""

import argparse
import gzip
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# array, instance pattern, one row per instance, input registers, output logic in the module
LANE = r"u_sampler\.lanes\[\d+\]\.u_lane"
ARRAYS = {
    "trk_cam": [
        ("warp multipliers",
         LANE + r"\.u_warp\.(?:u_normal_[xy]|depth\[\d+\]\.u_product|rotate\[\d+\]\.u_(?:first|second))",
         False, None, False),
        ("projection multipliers", LANE + r"\.u_project\.u_(?:column|line)", False, None, False),
        ("accumulator multipliers",
         r"u_sampler\.u_accumulator\.lanes\[\d+\]\.(?:elements\[\d+\]\.u_term|u_cost)", False, None, False),
        ("interpolator tree", LANE + r"\.u_interpolator\.u_tree", False, None, False),
    ],
    "seoul_trk": [
        ("multiply-accumulate unit", r"u_arith\.u_units\.g_unit\[\d+\]\.u_mac", True,
         r"\.(?:held_a|held_b|issued|multiplying)[\[$]|\.u_operand_gate\.", True),
    ],
}

# operand registers of a unit are counted in it, but the selects in front of them are not
DATA_PINS = {"D", "ENA"}

OTHER = 1
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)")
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
LIBERTY_STATE = re.compile(r"^\s*(?:ff|latch|ff_bank|latch_bank)\s*\(|clock_gating_integrated_cell")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(")
SYNTHESIZED = re.compile(r"^_\d+_$|[.$]")
DECLARATION = ("input", "output", "inout", "wire", "module", "endmodule", "supply0", "supply1")


def read_liberty(paths):
    pins = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = match.group(1)
                    pins.setdefault(cell, {})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = LIBERTY_PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = LIBERTY_DIRECTION.match(line)
                if match and pin is not None:
                    pins[cell][pin] = match.group(1)
                    continue
                if LIBERTY_STATE.search(line):
                    sequential.add(cell)
    return pins, sequential


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def connections(body):
    found = {}
    position = 0
    while True:
        match = CONNECTION.search(body, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth:
            if index >= len(body):
                raise ValueError(f"unbalanced connection of pin {match.group(1)}")
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        value = body[match.end():index - 1].strip()
        if value.startswith("{"):
            nets = [net_name(part) for part in value.strip("{}").split(",")]
        else:
            nets = [net_name(value)] if value else []
        found[match.group(1)] = [net for net in nets if net and "'" not in net]
        position = index
    return found


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    inputs, outputs, assigns, cells = set(), set(), [], []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output"):
            names = re.sub(r"\[[^\]]*\]", " ", statement.split(None, 1)[1]).replace(",", " ").split()
            bus = re.search(r"\[(\d+):(\d+)\]", statement)
            for name in names:
                if bus:
                    high, low = int(bus.group(1)), int(bus.group(2))
                    bits = {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
                else:
                    bits = {name}
                (inputs if keyword == "input" else outputs).update(bits)
            continue
        if keyword in DECLARATION or keyword.startswith("endmodule"):
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=")
            assigns.append((net_name(left), net_name(right)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"unparsed statement in {path}: {statement[:120]}")
        cells.append((match.group(1), net_name(match.group(2)), connections(match.group(3))))
    if not cells:
        raise ValueError(f"no cells in {path}")
    return inputs, outputs, assigns, cells


class Design:
    def __init__(self, netlist, liberty):
        inputs, outputs, assigns, self.cells = read_netlist(netlist)
        self.pins, self.sequential = liberty
        self.kind = []
        self.drivers = {}
        self.loads = defaultdict(list)
        self.outputs_of = []
        self.inputs_of = []
        for index, (master, name, pins) in enumerate(self.cells):
            directions = self.pins.get(master)
            if directions is None:
                raise ValueError(f"no Liberty for {master} ({name})")
            if master in self.macros:
                kind = "macro"
            elif master in self.sequential:
                kind = "register"
            elif not directions:
                kind = "physical"
            else:
                kind = "logic"
            self.kind.append(kind)
            driven, read = [], []
            for pin, nets in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise ValueError(f"{master} has no pin {pin} ({name})")
                for net in nets:
                    if direction == "output":
                        self.drivers[net] = index
                        driven.append(net)
                    else:
                        self.loads[net].append((index, pin))
                        read.append(net)
            self.outputs_of.append(driven)
            self.inputs_of.append(read)
        self.port_loads = set(outputs) | {right for _, right in assigns}
        self.port_drivers = set(inputs) | {left for left, _ in assigns}

    macros = set()


def forward_masks(design, endpoint):
    masks = {}
    order = []
    for start in range(len(design.cells)):
        if design.kind[start] != "logic" or start in masks:
            continue
        stack = [(start, False)]
        open_cells = set()
        while stack:
            index, expanded = stack.pop()
            if expanded:
                mask = 0
                for net in design.outputs_of[index]:
                    if net in design.port_loads:
                        mask |= OTHER
                    for load, pin in design.loads.get(net, ()):
                        mask |= masks[load] if design.kind[load] == "logic" else endpoint(load, pin)
                masks[index] = mask
                order.append(index)
                open_cells.discard(index)
                continue
            if index in masks:
                continue
            if index in open_cells:
                raise ValueError(f"combinational loop through {design.cells[index][1]}")
            open_cells.add(index)
            stack.append((index, True))
            for net in design.outputs_of[index]:
                for load, _ in design.loads.get(net, ()):
                    if design.kind[load] == "logic" and load not in masks:
                        stack.append((load, False))
    return masks, order


def backward_masks(design, startpoint):
    masks = {}
    for start in range(len(design.cells)):
        if design.kind[start] != "logic" or start in masks:
            continue
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if expanded:
                mask = 0
                for net in design.inputs_of[index]:
                    driver = design.drivers.get(net)
                    if driver is None:
                        mask |= OTHER if net in design.port_drivers else 0
                    elif design.kind[driver] == "logic":
                        mask |= masks[driver]
                    else:
                        mask |= startpoint(driver)
                masks[index] = mask
                continue
            if index in masks:
                continue
            stack.append((index, True))
            for net in design.inputs_of[index]:
                driver = design.drivers.get(net)
                if driver is not None and design.kind[driver] == "logic" and driver not in masks:
                    stack.append((driver, False))
    return masks


class Rows:
    """Row bits of the register names, from the array patterns of a level."""

    def __init__(self, arrays):
        self.arrays = [(title, re.compile(r"^(" + pattern + r")\."), apart,
                        re.compile(inputs) if inputs else None, logic)
                       for title, pattern, apart, inputs, logic in arrays]
        self.titles = []
        self.owned_logic = []
        self.instances = defaultdict(set)
        self.bit_of = {}

    def row(self, name):
        for number, (title, pattern, apart, inputs, logic) in enumerate(self.arrays):
            match = pattern.match(name)
            if not match:
                continue
            instance = match.group(1)
            key = instance if apart else title
            if key not in self.bit_of:
                self.bit_of[key] = 1 << (len(self.titles) + 1)
                self.titles.append(f"{title} {instance.split('.')[-2]}" if apart else title)
                self.owned_logic.append(logic)
            self.instances[key].add(instance)
            entry = bool(inputs and inputs.search(name[match.end() - 1:]))
            return self.bit_of[key], entry
        return OTHER, False


def single(mask):
    return mask & (mask - 1) == 0 and mask > OTHER


def read_power(path):
    power = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise ValueError(f"{path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        try:
            power[fields[0]] = (fields[1], *map(float, fields[2:5]))
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed line: {line}") from None
    return power


def kit_liberty(folder):
    if "FLOW_HOME" not in os.environ:
        raise ValueError("FLOW_HOME is not set, so the cell libraries can't be found")
    libraries = sorted((Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM").glob("asap7sc7p5t_*_TT_*.lib*"))
    macros = sorted((folder / "power").glob("*.lib"))
    if not libraries or not macros:
        raise ValueError("no TT cell libraries or no macro libraries found")
    pins, sequential = read_liberty(libraries + macros)
    return (pins, sequential), set(read_liberty(macros)[0])


def attribute(design, arrays):
    rows = Rows(arrays)
    labels = {}
    entries = set()
    for index, (master, name, _) in enumerate(design.cells):
        if design.kind[index] == "register":
            labels[index], entry = rows.row(name)
            if entry:
                entries.add(index)

    def endpoint(index, pin):
        if design.kind[index] != "register":
            return OTHER
        if index in entries and pin in DATA_PINS:
            return OTHER
        return labels[index]

    forward, order = forward_masks(design, endpoint)
    backward = backward_masks(design, lambda index: labels.get(index, OTHER))
    owner = {}
    for index, kind in enumerate(design.kind):
        if kind == "register":
            owner[index] = labels[index] if labels[index] != OTHER else None
        elif kind == "logic":
            mask = forward[index]
            if single(mask):
                owner[index] = mask
            elif mask > OTHER and not mask & OTHER:
                owner[index] = "shared between arrays"
            elif mask & OTHER and mask > OTHER:
                owner[index] = "shared with other logic"
            elif single(backward[index]):
                row = backward[index].bit_length() - 2
                owner[index] = backward[index] if rows.owned_logic[row] else "fed only by the arrays"
            else:
                owner[index] = None
        else:
            owner[index] = None

    # shared cells split by the array share of the pins that they drive, loads first
    share = {}
    for index in order:
        if owner[index] != "shared with other logic":
            share[index] = float(isinstance(owner[index], int) or owner[index] == "shared between arrays")
            continue
        parts = []
        for net in design.outputs_of[index]:
            for load, pin in design.loads.get(net, ()):
                if design.kind[load] == "logic":
                    parts.append(share[load])
                else:
                    parts.append(float(endpoint(load, pin) != OTHER))
            if net in design.port_loads:
                parts.append(0.0)
        share[index] = sum(parts) / len(parts)
    return rows, owner, share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(ARRAYS))
    parser.add_argument("signoff", type=Path, help="sign-off output folder of the level")
    args = parser.parse_args()

    report = json.loads((args.signoff / "report.json").read_text())
    figures = report["figures"]
    with_macros = figures["power_mw"]
    cells_only = with_macros - figures["macro_power_mw"]
    power = read_power(args.signoff / "power/instances.tsv")

    liberty, Design.macros = kit_liberty(args.signoff)
    design = Design(args.signoff / "layout/final.v", liberty)
    rows, owner, share = attribute(design, ARRAYS[args.level])
    for title, pattern, *_ in rows.arrays:
        if not any(title in key or title == key for key in rows.titles):
            raise ValueError(f"no register matches the {title}s ({pattern.pattern})")

    # sums by row
    totals = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    level = [0, 0.0, 0.0, 0.0]
    seen = set()
    for index, (master, name, _) in enumerate(design.cells):
        if name not in power:
            raise ValueError(f"cell {name} has no power figure")
        cell, internal, switching, leakage = power[name]
        if cell != master:
            raise ValueError(f"cell {name} is {master} in the netlist and {cell} in the power table")
        seen.add(name)
        if design.kind[index] == "macro":
            continue
        level[0] += 1
        for column, value in enumerate((internal, switching, leakage), 1):
            level[column] += value * 1e3
        key = owner.get(index)
        if key == "shared with other logic":
            portion = totals["array portion of the shared cells"]
            portion[0] += 1
            portion[1] += not SYNTHESIZED.search(name)
            for column, value in enumerate((internal, switching, leakage), 2):
                portion[column] += share[index] * value * 1e3
        if key is None:
            continue
        row = totals[key]
        row[0] += 1
        row[1] += not SYNTHESIZED.search(name)
        for column, value in enumerate((internal, switching, leakage), 2):
            row[column] += value * 1e3
    for name, (cell, internal, switching, leakage) in power.items():
        if name not in seen and internal + switching + leakage > 0:
            raise ValueError(f"{name} ({cell}) draws power but is not in the netlist")
    if abs(sum(level[1:]) - cells_only) > 0.005 * cells_only:
        raise ValueError(f"cells sum to {sum(level[1:]):.3f} mW, the report gives {cells_only:.3f} mW")

    # table
    header = f"{'array':34} {'inst':>4} {'cells':>6} {'added':>5} {'internal':>9} {'switching':>9} " \
             f"{'leakage':>8} {'total':>8} {'cells%':>6} {'+SRAM%':>6}"
    print(f"level {args.level}, power in mW at TT over the workload window")
    print(header)

    def line(title, instances, row):
        total = sum(row[2:5])
        print(f"{title:34} {instances:>4} {row[0]:6d} {row[1]:5d} {row[2]:9.4f} {row[3]:9.4f} {row[4]:8.4f} "
              f"{total:8.4f} {100 * total / cells_only:6.2f} {100 * total / with_macros:6.2f}")

    arrays = [0, 0, 0.0, 0.0, 0.0]
    for key, title in zip(list(rows.bit_of), rows.titles):
        row = totals[rows.bit_of[key]]
        line(title, len(rows.instances[key]), row)
        arrays = [a + b for a, b in zip(arrays, row)]
    shared = totals["shared between arrays"]
    line("shared between arrays", "", shared)
    arrays = [a + b for a, b in zip(arrays, shared)]
    line("multiply arrays", sum(len(v) for v in rows.instances.values()), arrays)
    print()
    line("unattributed, shared with other logic", "", totals["shared with other logic"])
    line("  array portion, by pins driven", "", totals["array portion of the shared cells"])
    line("fed only by the arrays, not counted", "", totals["fed only by the arrays"])
    print()
    print(f"{'standard cells':34} {'':>4} {level[0]:6d} {'':>5} {level[1]:9.4f} {level[2]:9.4f} "
          f"{level[3]:8.4f} {sum(level[1:]):8.4f}")
    print(f"{'with SRAMs':34} {'':>4} {'':>6} {'':>5} {'':>9} {'':>9} {'':>8} {with_macros:8.4f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
