#!/usr/bin/env python3
"""Sign-off's voltage files of one level with the drop of every pin scaled by its glitch increase.

The increase of a pin is the ratio of its drops in two solves of the project's own method, one at
sign-off's power and one at the power with glitches. The method reads other drops than sign-off's
solver, but static drop is linear in current, so the ratio of one solver carries over to the other.
"""

import argparse
import math
import sys
from pathlib import Path

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
NETS = ("VDD", "VSS")


def drops(path, supply, net):
    """Yields each row of a voltage file with its drop."""
    with open(path) as voltages:
        if voltages.readline().rstrip("\n") != HEADER:
            raise ValueError(f"{path} has no voltage header")
        rows = 0
        for number, line in enumerate(voltages, 2):
            if not line.endswith("\n"):
                raise ValueError(f"{path}:{number}: the last row is cut short")
            fields = line[:-1].split(",")
            try:
                volts = float(fields[5])
                if len(fields) != 6 or not math.isfinite(volts):
                    raise ValueError
            except (ValueError, IndexError):
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()[:120]}") from None
            rows += 1
            yield fields, supply - volts if net == "VDD" else volts
    if rows == 0:
        raise ValueError(f"{path} holds no pin")


def pins(path, supply, net):
    return {tuple(fields[:5]): drop for fields, drop in drops(path, supply, net)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off folder of the level")
    parser.add_argument("--base", type=Path, required=True, help="the method's solve at sign-off's power")
    parser.add_argument("--glitch", type=Path, required=True, help="the method's solve with glitches")
    parser.add_argument("--out", type=Path, required=True, help="run folder for the IR maps, written")
    parser.add_argument("--supply", type=float, default=0.7)
    args = parser.parse_args()

    (args.out / "ir").mkdir(parents=True, exist_ok=True)
    (args.out / "layout").mkdir(parents=True, exist_ok=True)
    layout = args.out / "layout" / "final.def"
    if layout.is_symlink() or layout.exists():
        layout.unlink()
    layout.symlink_to((args.signoff / "layout" / "final.def").resolve())
    for net in NETS:
        base = pins(args.base / "ir" / f"{net}.voltage.csv", args.supply, net)
        glitch = pins(args.glitch / "ir" / f"{net}.voltage.csv", args.supply, net)
        if base.keys() != glitch.keys():
            raise ValueError(f"the method's two solves of {net} hold other pins")
        signoff = args.signoff / "ir" / f"{net}.voltage.csv"
        missing = 0
        largest = (0.0, None)
        with open(args.out / "ir" / f"{net}.voltage.csv", "w") as out:
            out.write(HEADER + "\n")
            for fields, drop in drops(signoff, args.supply, net):
                key = tuple(fields[:5])
                if key not in base:
                    missing += 1
                    ratio = 1.0
                else:
                    ratio = glitch[key] / base[key] if base[key] > 0 else 1.0
                scaled = drop * ratio
                if scaled - drop > largest[0]:
                    largest = (scaled - drop, fields[0])
                fields[5] = f"{args.supply - scaled if net == 'VDD' else scaled:.6f}"
                out.write(",".join(fields) + "\n")
        if missing > len(base) // 1000:
            raise ValueError(f"{missing} pins of {signoff} are not in the method's solve")
        print(f"{net}: {len(base)} pins, {missing} of sign-off's not in the method's solve, "
              f"largest increase {1e3 * largest[0]:.3f} mV at {largest[1]}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
