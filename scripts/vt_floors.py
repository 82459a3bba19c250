#!/usr/bin/env python3
"""Hold every endpoint to its floor after the Vt swaps: min(margin, its starting slack) less the tolerance."""

import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^# (max|min) slack in ps at (\w+), (\S+), endpoints under ([0-9.]+) ps$")
TRAILER = re.compile(r"^# end, (\d+) endpoints$")


def read_slacks(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not HEADER.match(lines[0]):
        raise ValueError(f"{path}: no header line")
    delay, corner, sdc, watch = HEADER.match(lines[0]).groups()
    trailer = TRAILER.match(lines[-1]) if len(lines) > 1 else None
    if not trailer:
        raise ValueError(f"{path}: no closing line, the file is cut short")
    slacks = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        try:
            if len(fields) != 2:
                raise ValueError
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed line: {line}") from None
    if len(slacks) != int(trailer.group(1)):
        raise ValueError(f"{path}: {len(slacks)} endpoints, the closing line gives {trailer.group(1)}")
    return (delay, corner, sdc, float(watch)), slacks


def settings(path):
    values = dict(re.findall(r"^set (vt_\w+) ([0-9.]+)$", Path(path).read_text(), re.MULTILINE))
    return {name: float(value) for name, value in values.items()}


def judge(kind, start_path, end_path, margin, tolerance):
    start_head, start = read_slacks(start_path)
    end_head, end = read_slacks(end_path)
    if start_head != end_head:
        raise ValueError(f"{end_path}: read as {end_head}, the start as {start_head}")
    delay, corner, sdc, watch = end_head
    if margin - tolerance >= watch:
        raise ValueError(f"{end_path}: endpoints are listed only under {watch} ps")
    under = []
    closest = None
    for endpoint, slack in end.items():
        floor = min(margin, start.get(endpoint, watch)) - tolerance
        room = slack - floor
        if closest is None or room < closest[0]:
            closest = (room, endpoint, slack, floor)
        if room < 0:
            under.append((room, endpoint, slack, floor))
    worst_start = min(start.values(), default=float("nan"))
    worst_end = min(end.values(), default=float("nan"))
    print(f"{kind} at {corner}, {sdc}: {len(start)} endpoints under {watch:g} ps before, {len(end)} after; "
          f"worst {worst_start:.2f} ps before, {worst_end:.2f} ps after")
    if closest:
        room, endpoint, slack, floor = closest
        print(f"  closest to its floor: {endpoint} at {slack:.2f} ps, floor {floor:.2f} ps ({room:+.2f} ps)")
    for room, endpoint, slack, floor in sorted(under):
        print(f"  UNDER {endpoint} at {slack:.2f} ps, floor {floor:.2f} ps ({room:+.2f} ps)")
    print(f"  {len(under)} endpoints under their floors")
    return len(under)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", nargs=2, action="append", default=[], metavar=("START", "END"))
    parser.add_argument("--hold", nargs=2, action="append", default=[], metavar=("START", "END"))
    parser.add_argument("--settings", default="flow/vt_eco/settings.tcl")
    args = parser.parse_args()
    if not args.setup and not args.hold:
        parser.error("nothing to judge")
    try:
        values = settings(args.settings)
        under = 0
        for start, end in args.setup:
            under += judge("setup", start, end, values["vt_setup_margin"], values["vt_setup_tolerance"])
        for start, end in args.hold:
            under += judge("hold", start, end, values["vt_hold_margin"], values["vt_hold_tolerance"])
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        return 1
    print("PASS  every endpoint at or over its floor" if not under else f"FAIL  {under} endpoints under their floors")
    return 1 if under else 0


if __name__ == "__main__":
    sys.exit(main())
