#!/usr/bin/env python3
"""Check that the random starts of each gate-level run differ in seed and start state."""

import argparse
import re
import sys
from pathlib import Path

NETLISTS = ("synth", "final")
STARTS = ("seed1", "seed2", "seed3")
LOG_NAME = re.compile(r"^run\.(?P<run>.+)\.(?P<start>seed\d+|ones)\.log$")
START_LINE = re.compile(
    r"^start: tag 0x(?P<tag>[0-9a-f]{16}), outputs 0x(?P<outputs>[0-9a-f]{16}), bench seed (?P<bench_seed>-?\d+)\s*$")
SEED_ARGUMENT = re.compile(r"\+verilator\+seed\+(\d+)")


def read_start(log):
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("start:")]
    if not lines:
        return None, "no start line"
    if len(lines) > 1:
        return None, f"{len(lines)} start lines"
    match = START_LINE.match(lines[0])
    if not match:
        return None, f"start line not understood: {lines[0].strip()}"
    return match.groupdict(), None


# The bench can't read the simulator's seed, so it is taken from the command that ran the start. The simulator
# takes the last seed on its command line.
def commanded_seed(log):
    command = Path(str(log) + ".cmd")
    if not command.is_file():
        return None
    seeds = SEED_ARGUMENT.findall(command.read_text())
    return seeds[-1] if seeds else None


def repeated(starts, key):
    seen = {}
    for name, start in starts.items():
        seen.setdefault(start[key], []).append(name)
    return {value: names for value, names in seen.items() if len(names) > 1}


def check_level(folder, rows, faults, notes):
    level = folder.name
    for netlist in NETLISTS:
        logs = folder / "gatesim" / netlist
        if not logs.is_dir():
            faults.append(f"{level} {netlist}: no folder {logs}")
            continue

        runs = {}
        for log in sorted(logs.glob("run.*.log")):
            match = LOG_NAME.match(log.name)
            if match:
                runs.setdefault(match["run"], {})[match["start"]] = log
        if not runs:
            faults.append(f"{level} {netlist}: no run logs in {logs}")
            continue

        for run, logs_of_run in sorted(runs.items()):
            where = f"{level} {netlist} {run}"
            starts = {}
            for name in STARTS:
                log = logs_of_run.get(name)
                if log is None:
                    faults.append(f"{where}: no {name} log")
                    continue
                start, problem = read_start(log)
                if problem:
                    faults.append(f"{where} {name}: {problem}")
                    continue
                seed = commanded_seed(log)
                if seed is None:
                    faults.append(f"{where} {name}: no simulator seed in {log.name}.cmd")
                    continue
                start["seed"] = seed
                starts[name] = start
                rows.append((level, netlist, run, name, start["seed"], start["tag"], start["outputs"]))

            if len(starts) < len(STARTS):
                faults.append(f"{where}: {len(starts)} of {len(STARTS)} starts printed a start line")
            for key in ("seed", "tag"):
                for value, names in repeated(starts, key).items():
                    faults.append(f"{where}: {key} {value} repeated ({', '.join(names)})")
            if not repeated(starts, "tag"):
                for value, names in repeated(starts, "outputs").items():
                    notes.append(f"{where}: outputs 0x{value} equal in {', '.join(names)}, tags differ")

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off output folder of one level")
    arguments = parser.parse_args()

    rows = []
    faults = []
    notes = []
    for folder in arguments.folders:
        if not folder.is_dir():
            faults.append(f"{folder}: no such folder")
            continue
        check_level(folder, rows, faults, notes)

    header = ("level", "netlist", "run", "start", "seed", "tag", "outputs")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())

    for note in notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"FAIL {fault}")
    runs = len({row[:3] for row in rows})
    verdict = "FAIL" if faults else "PASS"
    print(f"gatesim starts: {verdict}, {len(rows)} starts of {runs} runs in {len(arguments.folders)} folders, "
          f"{len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
