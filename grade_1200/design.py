#!/usr/bin/env python3
"""design.py BASE.json OUT.json BENCH_SOURCE PERIOD_NS

Writes a design file of the speed grade: the base design's keys, the RTL of grade_1200/rtl under the
base's top, and release 1.1's bench from its patched copy in BENCH_SOURCE, run at PERIOD_NS."""

import json
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import design_files

GRADE = Path("grade_1200")


def listed(folder, lister):
    here = Path.cwd()
    os.chdir(folder)
    try:
        return [str(folder / name) for name in lister()]
    finally:
        os.chdir(here)


def main(words):
    if len(words) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    base, out, source, period = Path(words[0]), Path(words[1]), Path(words[2]), float(words[3])
    design = json.loads(base.read_text())
    top = design["top"]
    own = listed(GRADE, lambda: design_files.rtl_files(top))
    bench = listed(source, design_files.bench_files)
    design["files"] = own

    # a partition tested where it stands gets the rest of the top's RTL ahead of the bench
    if "instance" in design["bench"]:
        rest = [name for name in listed(GRADE, lambda: design_files.rtl_files("seoul_trk")) if name not in own]
        design["bench"]["files"] = rest + bench
    else:
        design["bench"]["files"] = bench

    cases = str(source / "tests" / "cases")
    design["bench"]["data"] = [cases]
    design["bench"]["plusargs"] = [f"{run} +cases={cases}" for run in design["bench"]["plusargs"]]
    for clock in design["clocks"]:
        if clock["port"] == "core_clk":
            clock["period_ns"] = period
            clock["target_ns"] = period
    design["flow"] = {"config": "grade_1200/grade.mk", "sdc": [f"grade_1200/constraints/{top}_func.sdc"]}

    for name in design["files"] + design["bench"]["files"]:
        if not Path(name).is_file():
            sys.exit(f"design.py: {name} is missing")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
