#!/usr/bin/env python3
"""Compare two DEFs of one layout where only Vt flavours may differ: every line is equal but a component's master,
which may change only to another flavour of the same cell."""

import argparse
import re
import sys
from collections import Counter
from itertools import zip_longest

COMPONENT = re.compile(r"^(\s*- \S+ )(\S+)( .*)$")
FLAVOUR = re.compile(r"^(.+_ASAP7_75t_)(SL|L|R)$")
RANK = {"SL": 0, "L": 1, "R": 2}


def compare(before_path, after_path):
    swaps = Counter()
    section = None
    with open(before_path) as before, open(after_path) as after:
        for number, (old, new) in enumerate(zip_longest(before, after), 1):
            if old is None or new is None:
                raise ValueError(f"line {number}: one file ends before the other")
            if old.startswith("COMPONENTS ") or old.startswith("END COMPONENTS"):
                section = "components" if old.startswith("COMPONENTS ") else None
            if old == new:
                continue
            old_match = COMPONENT.match(old) if section == "components" else None
            new_match = COMPONENT.match(new) if old_match else None
            if not (old_match and new_match and old_match.group(1) == new_match.group(1)
                    and old_match.group(3) == new_match.group(3)):
                raise ValueError(f"line {number} differs outside a component's master:\n  {old.rstrip()}\n  {new.rstrip()}")
            old_cell = FLAVOUR.match(old_match.group(2))
            new_cell = FLAVOUR.match(new_match.group(2))
            if not (old_cell and new_cell and old_cell.group(1) == new_cell.group(1)):
                raise ValueError(f"line {number}: {old_match.group(2)} became {new_match.group(2)}, not a flavour of it")
            swaps[(old_cell.group(2), new_cell.group(2))] += 1
    return swaps


def plant(path, kind):
    section = None
    done = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS ") or line.startswith("NETS "):
                section = line.split()[0]
            if not done and kind == "move" and section == "COMPONENTS" and "FILLER" not in line and "PLACED (" in line:
                line = re.sub(r"PLACED \( (\d+)", lambda match: f"PLACED ( {int(match.group(1)) + 54}", line)
                done = True
            if not done and kind == "wire" and section == "NETS" and "+ ROUTED M" in line:
                line = re.sub(r"\( (\d+) ", lambda match: f"( {int(match.group(1)) + 36} ", line, count=1)
                done = True
            sys.stdout.write(line)
    if not done:
        raise ValueError(f"{path}: nothing to change for {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plant", choices=("move", "wire"), help="write DEF with one change, for the failing case")
    parser.add_argument("defs", nargs="+")
    args = parser.parse_args()
    try:
        if args.plant:
            plant(args.defs[0], args.plant)
            return 0
        if len(args.defs) != 2:
            parser.error("give the DEF before and after")
        swaps = compare(*args.defs)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    for (old, new), count in sorted(swaps.items()):
        direction = "up" if RANK[new] > RANK[old] else "down"
        print(f"{old} to {new}: {count} cells ({direction})")
    down = sum(count for (old, new), count in swaps.items() if RANK[new] < RANK[old])
    if down:
        print(f"FAIL  {down} cells moved to a lower Vt")
        return 1
    print(f"PASS  {sum(swaps.values())} masters changed to a higher flavour, every other line equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
