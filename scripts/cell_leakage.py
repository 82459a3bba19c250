#!/usr/bin/env python3
"""Sum the standard cells' leakage of each release from the timer's per-instance tables at TT and SS, with the
Vt mix, and judge the last release against the first: leakage per cell at TT no higher, and the SLVT share."""

import argparse
import re
import sys
from collections import Counter

STANDARD = re.compile(r"^(.+)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read_table(path):
    cells = 0
    leakage = 0.0
    macros = 0.0
    flavours = Counter()
    with open(path) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tleakage_w":
            raise ValueError(f"{path}: unexpected header: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 3:
                    raise ValueError
                name, cell, value = fields[0], fields[1], float(fields[2])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}") from None
            match = STANDARD.match(cell)
            if not match:
                macros += value
                continue
            leakage += value
            if not cell.startswith(PHYSICAL):
                cells += 1
                flavours[match.group(2)] += 1
    if not cells:
        raise ValueError(f"{path}: no standard cell")
    return cells, leakage, macros, flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", nargs=3, action="append", required=True, metavar=("NAME", "TT", "SS"))
    parser.add_argument("--slvt-max", type=float, help="the last release's SLVT share at most, in percent")
    args = parser.parse_args()
    rows = []
    try:
        for name, typical, slow in args.release:
            cells, leakage_tt, macros_tt, flavours = read_table(typical)
            cells_ss, leakage_ss, macros_ss, flavours_ss = read_table(slow)
            if (cells, flavours) != (cells_ss, flavours_ss):
                raise ValueError(f"release {name}: the TT and SS tables hold other cells")
            rows.append((name, cells, leakage_tt, leakage_ss, macros_tt, flavours))
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    print(f"{'release':8} {'cells':>7} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'TT uW':>8} {'nW/cell':>8} {'SS uW':>8} "
          f"{'nW/cell':>8} {'macros TT uW':>12}")
    for name, cells, leakage_tt, leakage_ss, macros_tt, flavours in rows:
        shares = [100.0 * flavours[flavour] / cells for flavour in ("SL", "L", "R")]
        print(f"{name:8} {cells:7d} {shares[0]:6.2f}% {shares[1]:6.2f}% {shares[2]:6.2f}% {1e6 * leakage_tt:8.2f} "
              f"{1e9 * leakage_tt / cells:8.4f} {1e6 * leakage_ss:8.2f} {1e9 * leakage_ss / cells:8.4f} {1e6 * macros_tt:12.2f}")

    failed = []
    if len(rows) > 1:
        first, last = rows[0], rows[-1]
        if last[2] / last[1] > first[2] / first[1]:
            failed.append(f"release {last[0]} leaks {1e9 * last[2] / last[1]:.4f} nW a cell at TT, "
                          f"over release {first[0]}'s {1e9 * first[2] / first[1]:.4f}")
    if args.slvt_max is not None:
        name, cells, flavours = rows[-1][0], rows[-1][1], rows[-1][5]
        share = 100.0 * flavours["SL"] / cells
        if share > args.slvt_max:
            failed.append(f"release {name} has {share:.2f}% SLVT cells, over {args.slvt_max}%")
    for line in failed:
        print(f"FAIL  {line}")
    if not failed:
        print("PASS  leakage per cell and SLVT share within their targets")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
