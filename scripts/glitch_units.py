#!/usr/bin/env python3
"""Input changes of the multiply-accumulate units in each window, from the RTL capture run.

Each line of the capture is one cycle in which one unit saw new inputs, with its issuing bit. The
power window must be named first. Every further window must hold issuing cycles of every unit,
since it stands in for the units' working load.
"""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

UNITS = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("capture", type=Path, help="unit inputs written by tb_array_capture")
    parser.add_argument("--windows", nargs="+", required=True, metavar="NAME=FROM:TO")
    args = parser.parse_args()

    windows = []
    for text in args.windows:
        name, _, span = text.partition("=")
        start, stop = (float(value) for value in span.split(":"))
        if stop <= start:
            raise ValueError(f"the window {text} is empty")
        windows.append((name, start, stop))
    changes = defaultdict(int)
    issuing = defaultdict(int)
    lines = 0
    with open(args.capture) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if len(parts) != 4 or parts[2] not in ("0", "1", "x", "z") or not parts[1].isdigit():
                raise ValueError(f"{args.capture}:{number}: unparsed line: {line.strip()}")
            stamp, unit = float(parts[0]), int(parts[1])
            if unit >= UNITS:
                raise ValueError(f"{args.capture}:{number}: no unit {unit}")
            lines += 1
            for name, start, stop in windows:
                if start <= stamp < stop:
                    changes[name, unit] += 1
                    issuing[name, unit] += parts[2] == "1"
    if lines == 0:
        raise ValueError(f"{args.capture} is empty")

    print(f"{'window':10} {'from ns':>10} {'to ns':>10} " + " ".join(f"{'unit ' + str(unit):>11}" for unit in range(UNITS)))
    idle = []
    for number, (name, start, stop) in enumerate(windows):
        cells = [f"{changes[name, unit]:5d}/{issuing[name, unit]:<5d}" for unit in range(UNITS)]
        print(f"{name:10} {start:10.2f} {stop:10.2f} " + " ".join(f"{cell:>11}" for cell in cells))
        if number and any(issuing[name, unit] == 0 for unit in range(UNITS)):
            idle.append(name)
    print("each unit: cycles with new inputs / of those, cycles issuing")
    if idle:
        raise ValueError(f"some units never issue in the windows {', '.join(idle)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
