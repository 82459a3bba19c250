#!/usr/bin/env python3
"""Cells, flip-flops and area by module of a flat synthesized netlist.

Registers and macros keep their module path in their names. Every other cell is
counted with the module of the nearest register or macro that it drives, found
by a walk backwards from all of them at once; cells that only drive ports are
counted under "(ports)".
"""

import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
USAGE = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def unit_areas(usage):
    areas = {}
    for line in usage.read_text().splitlines():
        match = USAGE.match(line)
        if match and int(match.group(1)) > 0:
            areas[match.group(3)] = float(match.group(2)) / int(match.group(1))
    if not areas:
        raise ValueError(f"no cell areas in {usage}")
    return areas


def read_cells(netlist):
    cells = []
    current = None
    for line in netlist.read_text().splitlines():
        if current is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                current = (match.group(1), match.group(2).lstrip("\\"), {})
            continue
        if line.strip() == ");":
            cells.append(current)
            current = None
            continue
        match = PIN.match(line)
        if not match:
            raise ValueError(f"unparsed line in {current[1]}: {line.strip()}")
        current[2][match.group(1)] = match.group(2).strip()
    if current is not None or not cells:
        raise ValueError(f"no complete cell list in {netlist}")
    return cells


def module_of(name, depth):
    parts = re.split(r"\.(?![^\[]*\])", name)
    return ".".join(parts[:-1][:depth]) or "(top)"


def attribute(cells, depth, registers, macros):
    drivers = {}
    loads = defaultdict(list)
    owner = {}
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUTS or master in macros and pin.startswith("rd_out"):
                drivers[net] = index
            else:
                loads[net].append(index)
        if master.startswith(registers) or master in macros:
            owner[index] = module_of(name.split("$")[0], depth)

    queue = deque(owner)
    while queue:
        index = queue.popleft()
        master, name, pins = cells[index]
        for pin, net in pins.items():
            if pin in OUTPUTS:
                continue
            driver = drivers.get(net)
            if driver is not None and driver not in owner:
                owner[driver] = owner[index]
                queue.append(driver)
    return owner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--usage", type=Path, required=True, help="synthesis cell usage with areas")
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--expand", action="append", default=[], help="module shown DEPTH levels deeper")
    parser.add_argument("--macro", action="append", default=[])
    args = parser.parse_args()

    areas = unit_areas(args.usage)
    cells = read_cells(args.netlist)
    registers = ("DFF", "SDF", "ASYNC_DFF", "DLL", "DHL", "ICG")
    owner = attribute(cells, 64, registers, set(args.macro))

    rows = defaultdict(lambda: [0, 0, 0.0])
    for index, (master, name, pins) in enumerate(cells):
        if master not in areas and master not in args.macro:
            raise ValueError(f"no area for {master} ({name})")
        path = owner.get(index, "(ports)")
        parts = path.split(".") if path not in ("(top)", "(ports)") else [path]
        keep = args.depth
        for prefix in args.expand:
            if path == prefix or path.startswith(prefix + "."):
                keep = len(prefix.split(".")) + args.depth
        group = ".".join(parts[:keep])
        row = rows[group]
        row[0] += 1
        row[1] += master.startswith(("DFF", "SDF", "ASYNC_DFF"))
        row[2] += areas.get(master, 0.0)

    total = [sum(row[i] for row in rows.values()) for i in range(3)]
    print(f"{'module':48} {'cells':>8} {'flops':>7} {'area_um2':>10} {'share':>6}")
    for group, (count, flops, area) in sorted(rows.items(), key=lambda item: -item[1][0]):
        print(f"{group:48} {count:8d} {flops:7d} {area:10.1f} {100 * count / total[0]:5.1f}%")
    print(f"{'total':48} {total[0]:8d} {total[1]:7d} {total[2]:10.1f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
