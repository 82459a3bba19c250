#!/usr/bin/env python3
"""Worst paths of the camera streams, the camN_ready outputs and the partition pins in each flat timing session.

  port_paths.py FOLDER SESSION..     SESSION is MODE_CORNER, such as func_SS
"""

import re
import sys
from pathlib import Path

CAMERAS = 4
NUMBER = r"-?\d+(?:\.\d+)?"
ROW = re.compile(rf"(\S+) (input|output) (?:none|({NUMBER}) (\S+ -> \S+))")
CHECKS = {"SS": "setup", "FF": "hold"}


def read_rows(path):
    rows = {}
    complete = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line == "complete":
            complete = True
            continue
        match = ROW.fullmatch(line)
        if not match or complete:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        name, direction, slack, path_text = match.groups()
        rows[(name, direction)] = (float(slack) if slack else None, path_text)
    if not complete:
        raise ValueError(f"{path}: the table ends before 'complete'")
    return rows


def partition_count(figures):
    for line in figures.read_text().splitlines():
        if line.startswith("partitions "):
            return int(line.split()[1])
    raise ValueError(f"{figures}: no partition count")


def session(folder, name):
    mode, _, corner = name.partition("_")
    where = folder / name
    status = where / "exit_status"
    if not status.is_file() or status.read_text().strip() != "0":
        raise ValueError("did not finish")
    rows = read_rows(where / "ports.txt")
    partitions = sorted({row for row, direction in rows if not row.startswith("cam")})
    expected = partition_count(where / "figures.txt")
    wanted = [(f"cam{camera}_stream", "input") for camera in range(CAMERAS)]
    wanted += [(f"cam{camera}_ready", "output") for camera in range(CAMERAS)]
    wanted += [(partition, direction) for partition in partitions for direction in ("input", "output")]
    faults = []
    if len(partitions) != expected:
        faults.append(f"{len(partitions)} partitions in ports.txt against {expected} in the design")
    lines = []
    for key in wanted:
        label = f"{key[0]} {key[1]}"
        if key not in rows:
            faults.append(f"{label}: missing")
            continue
        slack, path_text = rows[key]
        if slack is None:
            faults.append(f"{label}: no path")
            lines.append(f"{mode} {corner} {CHECKS.get(corner, '?')} {label:22} no path")
            continue
        lines.append(f"{mode} {corner} {CHECKS.get(corner, '?')} {label:22} {slack:9.2f} ps  {path_text}")
        if slack < 0:
            faults.append(f"{label}: negative slack, {slack:.2f} ps")
    return lines, [f"{mode} {corner}: {fault}" for fault in faults]


def main(words):
    if len(words) < 2:
        print(__doc__, file=sys.stderr)
        return 2
    folder, sessions = Path(words[0]), words[1:]
    text = ["worst path of each camera stream, camN_ready and partition's pins, slack in ps (setup at SS, hold at FF)"]
    faults = []
    for name in sessions:
        try:
            lines, found = session(folder, name)
        except (OSError, ValueError) as error:
            lines, found = [], [f"{name.replace('_', ' ')}: {error}"]
        text += lines
        faults += found
    text += [f"FAIL  {fault}" for fault in faults]
    text.append(f"port paths: {'FAIL' if faults else 'PASS'}, {len(sessions)} sessions, {len(faults)} faults")
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "ports_summary.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
