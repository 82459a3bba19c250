#!/usr/bin/env python3
"""endpoint_groups.py ENDPOINTS.txt [DEPTH]

Failing endpoints of a synthesis report (one line an endpoint, with its slack and start point), grouped
by the instance path of start and end cut to DEPTH levels, worst group first."""

import re
import sys
from collections import defaultdict

LINE = re.compile(r"^Endpoint (\S+), slack (-?[\d.]+), from (\S+)")


def unit(pin, depth):
    if "/" not in pin:
        return "(port)"
    cell = pin.rsplit("/", 1)[0]
    parts = [re.sub(r"\[\d+\]$", "", part) for part in cell.split(".")[:-1]]
    return ".".join(parts[:depth]) or "(top)"


def main(words):
    if len(words) not in (1, 2):
        print(__doc__, file=sys.stderr)
        return 2
    depth = int(words[1]) if len(words) == 2 else 4
    groups = defaultdict(list)
    read = 0
    with open(words[0]) as report:
        for line in report:
            match = LINE.match(line)
            if not match:
                continue
            read += 1
            end, slack, start = match.group(1), float(match.group(2)), match.group(3)
            if slack < 0:
                groups[(unit(start, depth), unit(end, depth))].append(slack)
    if read == 0:
        sys.exit(f"endpoint_groups: no endpoint line in {words[0]}")
    print(f"{'worst_ps':>9} {'endpoints':>9}  start -> end")
    for (start, end), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f"{min(slacks):9.1f} {len(slacks):9d}  {start} -> {end}")
    print(f"{sum(len(s) for s in groups.values())} failing endpoints of {read} read")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
