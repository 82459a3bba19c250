#!/usr/bin/env python3
"""Toggles of one netlist run twice, with delays and at zero delay, from the two VCD files.

Each net counts at most one toggle per time step, so a pulse that begins and ends inside one
step is not counted. Only changes between 0 and 1 count.
"""

import argparse
import sys
from collections import defaultdict
from pathlib import Path


def read_vcd(path, from_ps):
    names = defaultdict(list)
    value = {}
    count = defaultdict(int)
    pending = {}
    now = None
    last = 0

    def settle():
        for code, new in pending.items():
            old = value.get(code)
            if old is not None and now >= from_ps:
                width = max(len(old), len(new))
                pairs = zip(old.rjust(width, "0"), new.rjust(width, "0"))
                count[code] += sum(1 for x, y in pairs if x != y and x in "01" and y in "01")
            value[code] = new
        pending.clear()

    with open(path) as handle:
        header = True
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if header:
                if line.startswith("$var"):
                    parts = line.split()
                    if len(parts) < 6:
                        raise ValueError(f"{path}:{number}: unparsed line: {line}")
                    names[parts[3]].append(parts[4])
                elif line.startswith("$enddefinitions"):
                    header = False
                continue
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                if now is not None:
                    settle()
                now = int(line[1:])
                last = now
            elif line[0] in "01xzXZ":
                pending[line[1:]] = line[0].lower()
            elif line[0] in "bB":
                parts = line[1:].split()
                if len(parts) != 2:
                    raise ValueError(f"{path}:{number}: unparsed line: {line}")
                pending[parts[1]] = parts[0].lower()
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if now is not None:
        settle()
    if header or not names:
        raise ValueError(f"{path} has no signals")
    if last < from_ps:
        raise ValueError(f"{path} ends at {last} ps, before the count starts at {from_ps} ps")
    return names, count, last


def unit_changes(path, from_ns, to_ns):
    changes = defaultdict(int)
    issuing = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if len(parts) != 4 or parts[2] not in ("0", "1", "x", "z"):
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            stamp, unit = float(parts[0]), int(parts[1])
            if stamp < from_ns:
                issuing[unit] = parts[2]
            elif stamp < to_ns:
                changes[unit] += 1
    if not issuing:
        raise ValueError(f"{path} holds nothing before {from_ns} ns")
    return changes, issuing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--delayed", type=Path, required=True, help="VCD of the run with delays")
    parser.add_argument("--zero", type=Path, required=True, help="VCD of the run at zero delay")
    parser.add_argument("--from-ps", type=int, required=True, help="first time step counted")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--ports", required=True, help="the other ports, separated by commas")
    parser.add_argument("--units", type=Path, help="input changes of the multiply-accumulate units")
    parser.add_argument("--window-ns", type=float, nargs=2, metavar=("FROM", "TO"))
    args = parser.parse_args()

    names, delayed, delayed_end = read_vcd(args.delayed, args.from_ps)
    zero_names, zero, zero_end = read_vcd(args.zero, args.from_ps)
    if sorted(map(sorted, names.values())) != sorted(map(sorted, zero_names.values())):
        raise ValueError("the two runs dumped different signals")
    if delayed_end != zero_end:
        raise ValueError(f"the runs end at {delayed_end} ps and {zero_end} ps")
    code_of = {name: code for code, group in zero_names.items() for name in group}
    ports = set(args.ports.split(","))
    missing = ({args.clock} | ports) - set(code_of)
    if missing:
        raise ValueError(f"no signal for the ports {', '.join(sorted(missing))}")

    rows = {"internal nets": [0, 0], "ports": [0, 0], "clock": [0, 0]}
    for code, group in names.items():
        kind = "clock" if args.clock in group else "ports" if ports & set(group) else "internal nets"
        rows[kind][0] += delayed.get(code, 0)
        rows[kind][1] += zero.get(code_of[group[0]], 0)
    if rows["internal nets"][1] == 0:
        raise ValueError("no internal net toggles at zero delay")
    if rows["clock"][0] != rows["clock"][1]:
        raise ValueError(f"the clock toggles {rows['clock'][0]} and {rows['clock'][1]} times in the two runs")

    print(f"toggles from {args.from_ps} ps on")
    print(f"{'nets':16} {'with delays':>12} {'zero delay':>11} {'glitch':>8} {'glitch share':>13}")
    for kind, (with_delays, without) in rows.items():
        extra = with_delays - without
        share = 100.0 * extra / with_delays if with_delays else 0.0
        print(f"{kind:16} {with_delays:12d} {without:11d} {extra:8d} {share:12.1f}%")

    # the units' captured inputs are changes only, each line one cycle in which one unit saw new inputs
    if args.units:
        if not args.window_ns:
            raise ValueError("--units needs --window-ns")
        changes, issuing = unit_changes(args.units, *args.window_ns)
        print()
        print(f"multiply-accumulate units from {args.window_ns[0]} ns to {args.window_ns[1]} ns")
        print(f"{'unit':6} {'input changes':>14} {'issuing':>8}")
        for unit in sorted(issuing):
            print(f"{unit:<6} {changes[unit]:14d} {issuing[unit]:>8}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
