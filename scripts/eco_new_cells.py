#!/usr/bin/env python3
"""eco_new_cells.py START.def FINAL.def [MASTER_PATTERN]

Prints, as 'added<TAB>name<TAB>master' lines, the cells of FINAL.def whose names START.def lacks and whose
master matches the pattern (default: flip-flops and clock gates), and the count on stderr."""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s")


def cells(path):
    found = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    found[match.group(1)] = match.group(2)
    if not found:
        sys.exit(f"eco_new_cells: no components in {path}")
    return found


def main(words):
    if len(words) not in (2, 3):
        print(__doc__, file=sys.stderr)
        return 2
    pattern = re.compile(words[2] if len(words) == 3 else r"^(SDF|DFF|ICG)")
    start, final = cells(words[0]), cells(words[1])
    new = sorted(name for name, master in final.items() if name not in start and pattern.match(master))
    for name in new:
        print(f"added\t{name}\t{final[name]}")
    print(f"eco_new_cells: {len(new)} new cells", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
