#!/usr/bin/env python3
"""eco_design.py BASE.json SOURCE_DIR OUT.json [PLUSARGS..]

Writes the design file of an ECO: the base design's keys, with the RTL and bench lists of the patched
copy in SOURCE_DIR (paths from the project's root), its test cases, and the extra bench runs given."""

import json
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import design_files


def main(words):
    if len(words) < 3:
        print(__doc__, file=sys.stderr)
        return 2
    base_path, source, out = words[0], Path(words[1]), Path(words[2])
    design = json.loads(Path(base_path).read_text())
    here = Path.cwd()
    os.chdir(source)
    try:
        files = design_files.rtl_files(design["top"])
        bench = design_files.bench_files()
    finally:
        os.chdir(here)
    design["files"] = [str(source / name) for name in files]
    design["bench"]["files"] = [str(source / name) for name in bench]
    cases = str(source / "tests" / "cases")
    design["bench"]["data"] = [cases]
    design["bench"]["plusargs"] = [f"{run} +cases={cases}" for run in design["bench"]["plusargs"] + words[3:]]
    for name in design["files"] + design["bench"]["files"]:
        if not Path(name).is_file():
            sys.exit(f"eco_design: {name} is missing")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
