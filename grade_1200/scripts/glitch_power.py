#!/usr/bin/env python3
"""scripts/glitch_power.py with the speed grade's operand registers of a multiply-accumulate unit.

A unit of the speed grade holds operand b as recoded radix-4 digits (held_one, held_two,
held_negative) and its quadrupling four times (held_quadruple), where release 1.2 held operand b
(held_b). These registers take the place of held_b among the unit's operand registers, so that the
operand selects and the recoding in front of them are not counted in the unit, as the selects are
not in release 1.2. Each of them must be found in every unit of the netlist.
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))
import array_power  # noqa: E402
import glitch_power  # noqa: E402

OPERAND_REGISTERS = ("held_a", "held_one", "held_two", "held_negative", "held_quadruple", "issued", "multiplying")
UNITS = 8

title, pattern, apart, _, logic = array_power.ARRAYS["seoul_trk"][0]
array_power.ARRAYS["seoul_trk"] = [
    (title, pattern, apart, r"\.(?:" + "|".join(OPERAND_REGISTERS) + r")[\[$]|\.u_operand_gate\.", logic),
]


def check_operand_registers(netlist):
    text = netlist.read_text()
    for unit in range(UNITS):
        for register in OPERAND_REGISTERS:
            name = f"u_arith.u_units.g_unit[{unit}].u_mac.{register}"
            if not re.search(re.escape(name) + r"[\[$]", text):
                raise ValueError(f"no register of unit {unit} in {netlist} is named {register}")


def main():
    arguments = sys.argv[1:]
    if "--level" in arguments and arguments[arguments.index("--level") + 1] == "seoul_trk":
        check_operand_registers(Path(arguments[arguments.index("--netlist") + 1]))
    return glitch_power.main()


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
