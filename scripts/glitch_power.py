#!/usr/bin/env python3
"""Glitch power of the multiply arrays of one level, and the power of each instance for the IR solve.

The arrays and their cells are those of scripts/array_power.py. The two power tables come from the
same netlist and parasitics, with the activity of the run with delays and of the run at zero delay.
The power for IR is sign-off's power of each instance (with the SRAMs' stated figures) and its
glitch increase, the difference between the two tables where it is positive.
"""

import argparse
import json
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import array_power  # noqa: E402

SHARE_LIMIT = 20.0


def read_table(path):
    power = array_power.read_power(path)
    if not power:
        raise ValueError(f"{path} holds no instance")
    return power


def stated_macro_power(limits):
    """Stated power of each macro, mW, from the [power] table of a limits file."""
    try:
        table = tomllib.loads(limits.read_text()).get("power", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ValueError(f"cannot read {limits}: {error}") from None
    stated = table.get("macro_mw", {})
    if not stated:
        raise ValueError(f"{limits} states no macro power")
    return stated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(array_power.ARRAYS))
    parser.add_argument("--netlist", type=Path, required=True, help="the simulated netlist")
    parser.add_argument("--delayed", type=Path, required=True, help="instance power, run with delays")
    parser.add_argument("--zero", type=Path, required=True, help="instance power, run at zero delay")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off folder of the level")
    parser.add_argument("--limits", type=Path, required=True, help="limits file with the macros' stated power")
    parser.add_argument("--partition", type=Path, help="JSON written by this script for the partition")
    parser.add_argument("--partition-master", default="trk_cam")
    parser.add_argument("--toggles", type=Path, help="transitions of each net in both runs, for a second table")
    parser.add_argument("--window", required=True, help="name and span of the window, for the heading")
    parser.add_argument("--ir-power", type=Path, help="instance power for the IR solve, written")
    parser.add_argument("--ir-power-signoff", type=Path, help="the same without the glitch increase, written")
    parser.add_argument("--summary", type=Path, help="level figures as JSON, written")
    args = parser.parse_args()

    delayed = read_table(args.delayed)
    zero = read_table(args.zero)
    signed_off = read_table(args.signoff / "power/instances.tsv")
    report = json.loads((args.signoff / "report.json").read_text())
    signoff_mw = report["figures"]["power_mw"]
    stated = stated_macro_power(args.limits)
    partition = json.loads(args.partition.read_text()) if args.partition else None

    liberty, array_power.Design.macros = array_power.kit_liberty(args.signoff)
    design = array_power.Design(args.netlist, liberty)
    rows, owner, share = array_power.attribute(design, array_power.ARRAYS[args.level])
    for title, pattern, *_ in rows.arrays:
        if not any(title in key for key in rows.titles):
            raise ValueError(f"no register matches the {title}s ({pattern.pattern})")

    # per row: cells, power without and with glitches (mW), registers and their power with glitches
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0])
    level = [0, 0.0, 0.0, 0, 0.0]
    ir_power = {}
    base_power = {}
    increase_mw = 0.0
    for index, (master, name, _) in enumerate(design.cells):
        for table, label in ((delayed, "with delays"), (zero, "at zero delay"), (signed_off, "of sign-off")):
            if name not in table:
                raise ValueError(f"cell {name} has no power figure in the table {label}")
            if table[name][0] != master:
                raise ValueError(f"cell {name} is {master} in the netlist and {table[name][0]} in the table {label}")
        with_glitches = sum(delayed[name][1:]) * 1e3
        without = sum(zero[name][1:]) * 1e3
        base = sum(signed_off[name][1:]) * 1e3
        if master == args.partition_master:
            if partition is None:
                raise ValueError(f"{name} is a {master}, and no --partition figures were given")
            ir_power[name] = partition["peak_mw"]
            base_power[name] = partition["signoff_mw"]
            increase_mw += partition["peak_mw"] - partition["signoff_mw"]
            continue
        if design.kind[index] == "macro":
            if master not in stated:
                raise ValueError(f"no stated power for the macro {master}")
            base += stated[master]
        increase = max(0.0, with_glitches - without)
        ir_power[name] = base + increase
        base_power[name] = base
        increase_mw += increase
        if design.kind[index] == "macro":
            continue
        register = design.kind[index] == "register"
        level[0] += 1
        level[1] += without
        level[2] += with_glitches
        level[3] += register
        level[4] += register * with_glitches
        key = owner.get(index)
        if key == "shared with other logic":
            portion = totals["array portion of the shared cells"]
            portion[0] += 1
            portion[1] += share[index] * without
            portion[2] += share[index] * with_glitches
        if key is None:
            continue
        row = totals[key]
        row[0] += 1
        row[1] += without
        row[2] += with_glitches
        row[3] += register
        row[4] += register * with_glitches
    for name, (cell, *figures) in signed_off.items():
        if name not in ir_power and sum(figures) > 0:
            raise ValueError(f"{name} ({cell}) draws power in sign-off but is not in the netlist")

    # the IR figures must start from sign-off's own total
    base_mw = sum(base_power.values())
    if abs(base_mw - signoff_mw) > 0.005 * signoff_mw:
        raise ValueError(f"sign-off's instances and macro figures add up to {base_mw:.3f} mW, "
                         f"its report gives {signoff_mw:.3f} mW")

    print(f"level {args.level}, power in mW at TT over the window {args.window} ns")
    print(f"{'array':38} {'inst':>4} {'cells':>6} {'no glitch':>10} {'glitches':>10} {'increase':>9} {'share':>6}"
          f" {'regs':>6} {'reg mW':>8}")

    def line(title, instances, row, flag=True):
        without, with_glitches = row[1], row[2]
        glitch_share = 100.0 * (with_glitches - without) / with_glitches if with_glitches else 0.0
        mark = " *" if flag and glitch_share > SHARE_LIMIT else ""
        print(f"{title:38} {instances:>4} {row[0]:6d} {without:10.4f} {with_glitches:10.4f} "
              f"{with_glitches - without:9.4f} {glitch_share:5.1f}% {row[3]:6d} {row[4]:8.4f}{mark}")
        return {"cells": row[0], "without_mw": without, "with_mw": with_glitches, "share_pct": glitch_share,
                "registers": row[3], "register_mw": row[4]}

    arrays = {}
    combined = [0, 0.0, 0.0, 0, 0.0]
    for key, title in zip(list(rows.bit_of), rows.titles):
        row = totals[rows.bit_of[key]]
        arrays[title] = line(title, len(rows.instances[key]), row)
        combined = [a + b for a, b in zip(combined, row)]
    shared = totals["shared between arrays"]
    arrays["shared between arrays"] = line("shared between arrays", "", shared)
    combined = [a + b for a, b in zip(combined, shared)]
    arrays["multiply arrays"] = line("multiply arrays", sum(len(v) for v in rows.instances.values()), combined)
    print()
    line("unattributed, shared with other logic", "", totals["shared with other logic"], False)
    line("  array portion, by pins driven", "", totals["array portion of the shared cells"], False)
    line("fed only by the arrays, not counted", "", totals["fed only by the arrays"], False)
    print()
    cells = line("standard cells", "", level, False)
    other = [whole - part for whole, part in zip(level, combined)]
    line("standard cells outside the arrays", "", other, False)
    if level[1] <= 0:
        raise ValueError("the standard cells draw no power at zero delay")

    if args.toggles:
        print()
        toggle_table(args.toggles, design, rows, owner)

    peak_mw = signoff_mw + increase_mw
    print()
    if args.ir_power is None:
        print("* glitch share above 20%")
        return 0
    print(f"sign-off power {signoff_mw:.3f} mW, glitch increase of its instances {increase_mw:.3f} mW, "
          f"peak estimate {peak_mw:.3f} mW ({100.0 * increase_mw / signoff_mw:+.2f}%), at 1.25 times {1.25 * peak_mw:.3f} mW")
    print("* glitch share above 20%")

    for path, figures in ((args.ir_power, ir_power), (args.ir_power_signoff, base_power)):
        if path is None:
            continue
        with open(path, "w") as out:
            out.write("instance\tpower_w\n")
            for name, milliwatts in sorted(figures.items()):
                out.write(f"{name}\t{milliwatts * 1e-3:.9e}\n")
    if args.summary is None:
        raise ValueError("--ir-power needs --summary")
    args.summary.write_text(json.dumps({
        "level": args.level, "signoff_mw": signoff_mw, "increase_mw": increase_mw, "peak_mw": peak_mw,
        "cells": cells, "arrays": arrays}, indent=1) + "\n")
    return 0


def toggle_table(path, design, rows, owner):
    """Transitions on the nets that each array's own cells drive, registers' outputs included."""
    counts = defaultdict(lambda: [0, 0, 0])
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "net\tdelayed\tzero":
        raise ValueError(f"{path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        driver = design.drivers.get(fields[0])
        key = owner.get(driver) if driver is not None else None
        if isinstance(key, int):
            counts[key][0] += 1
            counts[key][1] += int(fields[1])
            counts[key][2] += int(fields[2])
    if not counts:
        raise ValueError(f"{path} names no net of an array")
    print(f"{'transitions on array nets':38} {'nets':>6} {'delays':>10} {'zero':>10} {'share':>6}")
    for key, title in zip(list(rows.bit_of), rows.titles):
        nets, late, early = counts[rows.bit_of[key]]
        print(f"{title:38} {nets:6d} {late:10d} {early:10d} {100.0 * (late - early) / late if late else 0.0:5.1f}%")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
