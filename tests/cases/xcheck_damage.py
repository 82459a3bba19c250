#!/usr/bin/env python3
"""Writes a copy of the top's RTL file list in which the BIST control's active flop has lost its reset.

  xcheck_damage.py FILE_LIST OUT_DIR

The copy of rtl/trk_bist_control.sv goes to OUT_DIR, and OUT_DIR/files.f lists it in place of the
original. active closes the camera ports, so every camN_ready must then stay unknown after reset.
"""

import sys
from pathlib import Path

TARGET = "rtl/trk_bist_control.sv"

RESET = """    if (!rst_n) begin
      state <= IDLE;
      active <= 1'b0;
"""

NO_RESET = """    if (!rst_n) begin
      state <= IDLE;
"""


def main():
    files, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    text = Path(TARGET).read_text()
    if text.count(RESET) != 1:
        sys.exit(f"{TARGET}: the reset of active is not where it was")
    damaged = out / Path(TARGET).name
    damaged.write_text(text.replace(RESET, NO_RESET))

    lines = files.read_text().splitlines()
    if TARGET not in lines:
        sys.exit(f"{files} does not list {TARGET}")
    (out / "files.f").write_text("\n".join(str(damaged) if line == TARGET else line for line in lines) + "\n")
    (out / "expect").write_text("cam0_ready\n")
    print(f"active of {TARGET} written without its reset to {damaged}")


if __name__ == "__main__":
    main()
