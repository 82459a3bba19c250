#!/usr/bin/env python3
"""Copies of a level's SDF for the glitch runs.

--zero sets every delay to 0 but the clock-to-output arcs of registers and SRAMs, which get 1 ps.
All registers then change in the same time step, after every clock edge has arrived, and the logic
behind them settles within that step, so the run is race-free and holds no glitch. Timing checks
are left out of that copy.

--drop-celltype removes the cells of a hardened block, which the run takes as RTL.
"""

import argparse
import re
import sys
from pathlib import Path

TRIPLE = re.compile(r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)")
CLOCK_PINS = {"CLK", "clk"}
CLOCK_GATES = re.compile(r"^ICG")


def blocks(lines, path):
    """Yields (celltype, lines) for each CELL, and (None, lines) for the header and the end."""
    header = []
    index = 0
    while index < len(lines) and lines[index].strip() != "(CELL":
        header.append(lines[index])
        index += 1
    if index == len(lines):
        raise ValueError(f"{path} holds no CELL")
    yield None, header
    while index < len(lines):
        if lines[index].strip() != "(CELL":
            if lines[index].strip() == ")" and index == len(lines) - 1:
                yield None, [lines[index]]
                return
            raise ValueError(f"{path}:{index + 1}: unparsed line: {lines[index].rstrip()}")
        start = index
        depth = 0
        celltype = None
        while True:
            if index == len(lines):
                raise ValueError(f"{path}: the CELL at line {start + 1} is not closed")
            line = lines[index]
            match = re.search(r'\(CELLTYPE "([^"]+)"\)', line)
            if match:
                celltype = match.group(1)
            depth += line.count("(") - line.count(")")
            index += 1
            if depth == 0:
                break
        if celltype is None:
            raise ValueError(f"{path}: the CELL at line {start + 1} has no CELLTYPE")
        yield celltype, lines[start:index]
    raise ValueError(f"{path} is cut short, the DELAYFILE is not closed")


def zero_cell(celltype, cell, path):
    out = []
    skip = 0
    for line in cell:
        stripped = line.strip()
        if skip:
            skip += line.count("(") - line.count(")")
            continue
        if stripped.startswith("(TIMINGCHECK"):
            skip = line.count("(") - line.count(")")
            continue
        if "IOPATH" in line:
            source = line.split("IOPATH", 1)[1].split()[0]
            value = "1" if source in CLOCK_PINS and not CLOCK_GATES.match(celltype) else "0"
            line, count = TRIPLE.subn(f"({value}::{value})", line)
            if count == 0:
                raise ValueError(f"{path}: IOPATH without delays in {celltype}: {stripped}")
        elif "INTERCONNECT" in line or "PORT " in line:
            line, count = TRIPLE.subn("(0::0)", line)
            if count == 0:
                raise ValueError(f"{path}: INTERCONNECT without delays: {stripped}")
        elif TRIPLE.search(line):
            raise ValueError(f"{path}: unparsed delay line in {celltype}: {stripped}")
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--zero", action="store_true")
    parser.add_argument("--drop-celltype", action="append", default=[])
    args = parser.parse_args()

    lines = args.sdf.read_text().splitlines(keepends=True)
    kept = dropped = 0
    out = []
    for celltype, cell in blocks(lines, args.sdf):
        if celltype is None:
            out += cell
        elif celltype in args.drop_celltype:
            dropped += 1
        else:
            kept += 1
            out += zero_cell(celltype, cell, args.sdf) if args.zero else cell
    if kept == 0:
        raise ValueError(f"{args.sdf}: no cell left")
    for celltype in args.drop_celltype:
        if not dropped:
            raise ValueError(f"{args.sdf}: no cell of type {celltype} to drop")
    args.out.write_text("".join(out))
    print(f"{args.out}: {kept} cells{' at zero delay' if args.zero else ''}, {dropped} dropped")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
