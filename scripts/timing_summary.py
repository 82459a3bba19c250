#!/usr/bin/env python3
"""Summaries of the flat timing and clock report sessions, one line each, judged against the specification.

  timing_summary.py flat FOLDER SESSION..     SESSION is MODE_CORNER, such as func_SS
  timing_summary.py clocks FOLDER SESSION..   SESSION is LEVEL_CORNER, such as top_FF
"""

import re
import sys
from pathlib import Path

# margins of the specification that every flat session must carry
OCV_DERATE = 0.05
SRAM_DERATE = 0.10
UNCERTAINTY_PS = {"setup": 28.0, "hold": 8.0}
CLOCKS = ("core_clk", "ring_clk")

NUMBER = r"-?\d+(?:\.\d+)?"
FLAT_KEYS = {
    "mode": r"\w+",
    "corner": r"\w+",
    "check": r"setup|hold",
    "setup_wns": NUMBER,
    "setup_tns": NUMBER,
    "setup_violations": r"\d+",
    "hold_wns": NUMBER,
    "hold_tns": NUMBER,
    "hold_violations": r"\d+",
    "endpoints": r"\d+",
    "unconstrained": r"\d+",
    "unannotated": r"\d+",
    "partial": r"\d+",
    "unloaded": r"\d+",
    "partitions": r"\d+",
    "boundary_wns": NUMBER,
    "boundary_bus": r"\w+ (?:input|output)",
    "boundary_path": r"\S+ -> \S+",
    "complete": NUMBER,
}
FLAT_REPORTS = ("paths.txt", "boundary.txt", "annotation.txt", "unconstrained.txt", "constraints.sdc")
CLOCK_REPORTS = ("latency.txt", "skew_setup.txt", "skew_hold.txt", "mean_arrival.txt", "annotation.txt")


class Unfinished(Exception):
    pass


def session_state(folder):
    """Raises Unfinished unless the session left an exit status of 0; gives its run time."""
    if not folder.is_dir():
        raise Unfinished("did not finish, no output")
    status = folder / "exit_status"
    if not status.is_file():
        raise Unfinished("did not finish, no exit status")
    code = status.read_text().strip()
    if code != "0":
        reason = {"124": "timed out"}.get(code, f"exit status {code}")
        log = folder / "session.log"
        last = [line for line in log.read_text(errors="replace").splitlines() if line.strip()][-1:] if log.is_file() else []
        raise Unfinished("did not finish, " + reason + (f" ({last[0].strip()})" if last else ""))
    timing = folder / "session.time"
    found = re.search(r"runtime (\S+) s", timing.read_text()) if timing.is_file() else None
    return f"{float(found.group(1)):.0f} s" if found else "time not recorded"


def needed(folder, names):
    for name in names:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            raise Unfinished(f"incomplete, {name} is missing or empty")


def read_figures(path):
    figures = {}
    buses = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        if key == "bus" and re.fullmatch(rf"\w+ (?:input|output) {NUMBER}", value):
            buses.append(value)
        elif key in FLAT_KEYS and re.fullmatch(FLAT_KEYS[key], value):
            figures[key] = value
        else:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
    if "complete" not in figures:
        raise Unfinished("incomplete, the figures end before 'complete'")
    missing = [key for key in FLAT_KEYS if key not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return figures, buses


def margin_faults(sdc):
    """Margins of the specification that the constraints in force lack."""
    text = sdc.read_text()
    faults = []
    wanted = [
        (rf"set_timing_derate -early {1 - OCV_DERATE:.4f}\s*$", f"early derate {1 - OCV_DERATE:.2f}"),
        (rf"set_timing_derate -late {1 + OCV_DERATE:.4f}\s*$", f"late derate {1 + OCV_DERATE:.2f}"),
        (rf"set_timing_derate -cell_delay -early {1 - SRAM_DERATE:.4f} .*fakeram_256x128", "partition SRAM early derate"),
        (rf"set_timing_derate -cell_delay -late {1 + SRAM_DERATE:.4f} .*fakeram_256x128", "partition SRAM late derate"),
        (rf"set_timing_derate -cell_delay -early {1 - SRAM_DERATE:.4f} .*fakeram7_2048x39", "top SRAM early derate"),
        (rf"set_timing_derate -cell_delay -late {1 + SRAM_DERATE:.4f} .*fakeram7_2048x39", "top SRAM late derate"),
    ]
    for clock in CLOCKS:
        for side, value in UNCERTAINTY_PS.items():
            wanted.append((rf"set_clock_uncertainty -{side} {value:.4f} \{{?{clock}\}}?\s*$", f"{side} uncertainty of {clock}"))
    for pattern, name in wanted:
        if not re.search(pattern, text, re.MULTILINE):
            faults.append(name)
    return faults


def flat(folder, sessions):
    lines, faults, notes = [], [], []
    for session in sessions:
        mode, _, corner = session.partition("_")
        where = folder / session
        try:
            runtime = session_state(where)
            needed(where, ("figures.txt",) + FLAT_REPORTS)
            figures, _ = read_figures(where / "figures.txt")
        except Unfinished as error:
            lines.append(f"{mode} {corner}: {error}")
            faults.append(f"{mode} {corner}: {error}")
            continue
        except (OSError, ValueError) as error:
            lines.append(f"{mode} {corner}: unreadable, {error}")
            faults.append(f"{mode} {corner}: {error}")
            continue
        if (figures["mode"], figures["corner"]) != (mode, corner):
            faults.append(f"{mode} {corner}: the figures are those of {figures['mode']} {figures['corner']}")
        check = figures["check"]
        lines.append(
            f"{mode} {corner} {check}: WNS {figures[check + '_wns']} ps, TNS {figures[check + '_tns']} ps, "
            f"{figures[check + '_violations']} violating of {figures['endpoints']} endpoints; "
            f"boundary WNS {figures['boundary_wns']} ps ({figures['boundary_bus']}, {figures['boundary_path']}); "
            f"{'hold' if check == 'setup' else 'setup'} WNS {figures[('hold' if check == 'setup' else 'setup') + '_wns']} ps; "
            f"unconstrained {figures['unconstrained']}; unannotated {figures['unannotated']}, "
            f"partly {figures['partial']}, {figures['unloaded']} drivers without loads; {runtime}")
        for side in ("setup", "hold"):
            if float(figures[side + "_wns"]) > 1e6:
                faults.append(f"{mode} {corner}: no {side} path is timed")
            elif float(figures[side + "_wns"]) < 0:
                faults.append(f"{mode} {corner}: negative {side} slack, {figures[side + '_wns']} ps at "
                              f"{figures[side + '_violations']} endpoints")
        if int(figures["unannotated"]) or int(figures["partial"]):
            faults.append(f"{mode} {corner}: {figures['unannotated']} unannotated and {figures['partial']} partly "
                          f"annotated drivers with loads (annotation.txt)")
        if int(figures["unconstrained"]):
            notes.append(f"{mode} {corner}: {figures['unconstrained']} unconstrained endpoints (unconstrained.txt)")
        if int(figures["partitions"]) == 0:
            faults.append(f"{mode} {corner}: no partition instance")
        for name in margin_faults(where / "constraints.sdc"):
            faults.append(f"{mode} {corner}: the constraints in force lack the {name}")
    return lines + [f"note  {note}" for note in notes], faults


LATENCY_LINES = [
    ("clock", re.compile(r"Clock (\S+)")),
    ("edge", re.compile(r"(rise|fall) -> (rise|fall)")),
    ("header", re.compile(r"\s*min\s+max")),
    ("source", re.compile(rf"\s*({NUMBER})\s+({NUMBER}) source latency")),
    ("network_min", re.compile(rf"\s*({NUMBER})\s{{2,}}network latency (\S+)")),
    ("network_max", re.compile(rf"\s+({NUMBER}) network latency (\S+)")),
    ("rule", re.compile(r"-+")),
    ("latency", re.compile(rf"\s*({NUMBER})\s+({NUMBER}) latency")),
    ("spread", re.compile(rf"\s*({NUMBER}) skew")),
]
SKEW_LINES = [
    ("clock", re.compile(r"Clock (\S+)")),
    ("source", re.compile(rf"\s*({NUMBER}) source latency (\S+) [\^v]")),
    ("target", re.compile(rf"\s*({NUMBER}) target latency (\S+) [\^v]")),
    ("uncertainty", re.compile(rf"\s*({NUMBER}) clock uncertainty")),
    ("crpr", re.compile(rf"\s*({NUMBER}) CRPR")),
    ("rule", re.compile(r"-+")),
    ("skew", re.compile(rf"\s*({NUMBER}) (setup|hold) skew")),
]


def parse_lines(path, patterns):
    """(kind, match) for every line; a line that fits no pattern is an error."""
    parsed = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        for kind, pattern in patterns:
            found = pattern.fullmatch(line)
            if found:
                parsed.append((kind, found))
                break
        else:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
    return parsed


def latencies(path):
    """{clock: (min, min sink, max, max sink, spread)} of the rising edge."""
    found, clock, edge, sinks = {}, None, None, {}
    for kind, match in parse_lines(path, LATENCY_LINES):
        if kind == "clock":
            clock, edge, sinks = match.group(1), None, {}
        elif kind == "edge":
            edge = match.group(1)
        elif kind == "network_max":
            sinks["max"] = match.group(2)
        elif kind == "network_min":
            sinks["min"] = match.group(2)
        elif kind == "latency" and edge == "rise":
            found[clock] = [float(match.group(1)), sinks.get("min", "?"), float(match.group(2)), sinks.get("max", "?")]
        elif kind == "spread" and edge == "rise":
            if clock not in found:
                raise ValueError(f"{path}: skew of {clock} before its latency")
            found[clock].append(float(match.group(1)))
    return {clock: tuple(values) for clock, values in found.items() if len(values) == 5}


def skews(path):
    """{clock: skew} of a report_clock_skew report."""
    found, clock = {}, None
    for kind, match in parse_lines(path, SKEW_LINES):
        if kind == "clock":
            clock = match.group(1)
        elif kind == "skew":
            found[clock] = float(match.group(1))
    return found


def mean_arrivals(path):
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(rf"(\S+) ({NUMBER})", line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        found[match.group(1)] = float(match.group(2))
    return found


def unannotated(path):
    match = re.match(r"unannotated drivers with loads: (\d+)\n", path.read_text())
    if not match:
        raise ValueError(f"{path}:1: no count of unannotated drivers")
    return int(match.group(1))


def clocks(folder, sessions):
    lines, faults = [], []
    for session in sessions:
        level, _, corner = session.partition("_")
        where = folder / session
        try:
            runtime = session_state(where)
            needed(where, CLOCK_REPORTS)
            latency = latencies(where / "latency.txt")
            setup = skews(where / "skew_setup.txt")
            hold = skews(where / "skew_hold.txt")
            mean = mean_arrivals(where / "mean_arrival.txt")
            bare = unannotated(where / "annotation.txt")
        except Unfinished as error:
            for clock in CLOCKS:
                lines.append(f"{level} {clock} {corner}: {error}")
            faults.append(f"{level} {corner}: {error}")
            continue
        except (OSError, ValueError) as error:
            for clock in CLOCKS:
                lines.append(f"{level} {clock} {corner}: unreadable")
            faults.append(f"{level} {corner}: {error}")
            continue
        if bare:
            faults.append(f"{level} {corner}: {bare} unannotated drivers with loads (annotation.txt)")
        for clock in CLOCKS:
            missing = [name for name, table in (("latency", latency), ("setup skew", setup), ("hold skew", hold),
                                                ("mean arrival", mean)) if clock not in table]
            if missing:
                lines.append(f"{level} {clock} {corner}: no {', '.join(missing)}")
                faults.append(f"{level} {clock} {corner}: the reports give no {', '.join(missing)}")
                continue
            low, low_sink, high, high_sink, spread = latency[clock]
            lines.append(
                f"{level} {clock} {corner}: insertion {low:.2f} to {high:.2f} ps, spread {spread:.2f} ps, "
                f"skew {setup[clock]:.2f} ps setup, {hold[clock]:.2f} ps hold, mean arrival {mean[clock]:.2f} ps; "
                f"earliest {low_sink}, latest {high_sink}; {runtime}")
    return lines, faults


def main(words):
    if len(words) < 3 or words[0] not in ("flat", "clocks"):
        print(__doc__, file=sys.stderr)
        return 2
    kind, folder, sessions = words[0], Path(words[1]), words[2:]
    lines, faults = (flat if kind == "flat" else clocks)(folder, sessions)
    heading = {
        "flat": "flat timing of the whole chip, slack in ps (setup at SS, hold at FF, derates and uncertainty in force)",
        "clocks": "clock insertion delay and skew in func, in ps, derates and uncertainty off; spread is the latest less "
                  "the earliest sink, skew the largest between two registers that a path joins, clock gates included",
    }[kind]
    text = [heading] + lines + [f"FAIL  {fault}" for fault in faults]
    verdict = "FAIL" if faults else "PASS"
    text.append(f"{'flat timing' if kind == 'flat' else 'clock report'}: {verdict}, {len(sessions)} sessions, "
                f"{len(faults)} faults")
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "summary.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
