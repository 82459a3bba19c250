#!/usr/bin/env python3
"""Inputs, outputs and depth of the multiply arrays in a level's final netlist.

Each array instance is taken apart from the others, with the cells that array_power.py gives
it. Its input nets are traced back through buffers and inverters to the first other cell.
"""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import array_power  # noqa: E402

LANE = array_power.LANE
ROWS = {
    "trk_cam": [
        ("warp u_normal_x, u_normal_y", LANE + r"\.u_warp\.u_normal_[xy]$"),
        ("warp depth[*].u_product", LANE + r"\.u_warp\.depth\[\d+\]\.u_product$"),
        ("warp rotate[*]", LANE + r"\.u_warp\.rotate\[\d+\]\."),
        ("projection multipliers", LANE + r"\.u_project\."),
        ("accumulator multipliers", r"u_sampler\.u_accumulator\."),
        ("interpolator tree", LANE + r"\.u_interpolator\."),
    ],
    "seoul_trk": [(f"unit {unit}", rf"\.g_unit\[{unit}\]\.u_mac$") for unit in range(8)],
}
SOURCES = {"register": "from flops", "other logic": "through logic", "port or constant": "port or tie"}
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_PINS = {"CLK", "SE", "SI"}
PHYSICAL = re.compile(r"^\s*((?:FILLER|TAPCELL|DECAP)\w*)\s", re.M)


def origin(design, net):
    while True:
        driver = design.drivers.get(net)
        if driver is None:
            return "port or constant"
        if design.kind[driver] == "logic" and BUFFER.match(design.cells[driver][0]):
            net = design.inputs_of[driver][0]
            continue
        return design.kind[driver] if design.kind[driver] != "logic" else "other logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(ROWS))
    parser.add_argument("--macro", type=Path, action="append", required=True, help="Liberty file of a macro")
    parser.add_argument("netlist", type=Path)
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        raise ValueError("FLOW_HOME is not set, so the cell libraries can't be found")
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    cells = sorted(kit.glob("asap7sc7p5t_*_TT_*.lib*"))
    if not cells:
        raise ValueError(f"no TT cell libraries in {kit}")
    liberty = array_power.read_liberty(cells + args.macro)
    array_power.Design.macros = set(array_power.read_liberty(args.macro)[0])
    if not array_power.Design.macros:
        raise ValueError("no macro cells in the macro libraries")

    # fill and tap cells have no Liberty view
    for master in set(PHYSICAL.findall(args.netlist.read_text())):
        liberty[0][master] = {}
    design = array_power.Design(args.netlist, liberty)
    arrays = [(title, pattern, True, inputs, logic)
              for title, pattern, _, inputs, logic in array_power.ARRAYS[args.level]]
    rows, owner, _ = array_power.attribute(design, arrays)

    labels, entries = {}, set()
    for index, (_, name, _) in enumerate(design.cells):
        if design.kind[index] == "register":
            labels[index], entry = rows.row(name)
            if entry:
                entries.add(index)

    def endpoint(index, pin):
        if design.kind[index] != "register" or (index in entries and pin in array_power.DATA_PINS):
            return array_power.OTHER
        return labels[index]

    forward, order = array_power.forward_masks(design, endpoint)
    backward = array_power.backward_masks(design, lambda index: labels.get(index, array_power.OTHER))

    table = {title: defaultdict(int) for title, _ in ROWS[args.level]}
    for key, bit in rows.bit_of.items():
        title = next((title for title, pattern in ROWS[args.level] if re.search(pattern, key)), None)
        if title is None:
            raise ValueError(f"array {key} falls in no row")
        registers = {index for index, label in labels.items() if label == bit}
        logic = {index for index, mine in owner.items() if mine == bit and design.kind[index] == "logic"}
        inside = registers | logic

        # input nets of the logic and of the registers that are not operand registers
        nets = set()
        for index in logic:
            nets.update(design.inputs_of[index])
        for index in registers - entries:
            master = design.cells[index][0]
            for pin, connected in design.cells[index][2].items():
                if pin not in CLOCK_PINS and design.pins[master].get(pin) != "output":
                    nets.update(connected)
        row = table[title]
        for net in nets:
            if design.drivers.get(net) in inside:
                continue
            source = origin(design, net)
            if source not in SOURCES:
                raise ValueError(f"input net {net} of {key} comes from a {source}")
            row["input nets"] += 1
            row[SOURCES[source]] += 1

        # levels of logic in series, buffers included
        depth = {}
        for index in reversed(order):
            if index in logic:
                depth[index] = 1 + max([depth.get(design.drivers.get(net), 0) for net in design.inputs_of[index]] or [0])
        row["levels"] = max(row["levels"], max(depth.values(), default=0))
        row["inst"] += 1
        row["operand registers"] += len(registers & entries)

        # logic that the array drives and that reaches beyond it without a register
        row["comb. outputs"] += sum(
            1 for index in range(len(design.cells))
            if design.kind[index] == "logic" and forward[index] & bit and forward[index] != bit
            and backward[index] & bit and not BUFFER.match(design.cells[index][0]))

    empty = [title for title, row in table.items() if not row["inst"]]
    if empty:
        raise ValueError(f"no array in the rows {', '.join(empty)}")
    columns = ["inst", "input nets", "from flops", "through logic", "port or tie", "comb. outputs", "levels"]
    if args.level == "seoul_trk":
        columns.insert(1, "operand registers")
    print(f"level {args.level}, {args.netlist}")
    print(f"{'array':30}" + "".join(f"{column:>{len(column) + 2}}" for column in columns))
    for title, row in table.items():
        print(f"{title:30}" + "".join(f"{row[column]:{len(column) + 2}d}" for column in columns))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
