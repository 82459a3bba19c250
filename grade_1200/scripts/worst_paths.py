#!/usr/bin/env python3
"""Worst setup paths of a placed level, grouped by the RTL module that holds each endpoint.

  worst_paths.py LEVEL PATHS.tsv OUT.txt
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from design_files import units  # noqa: E402

RTL = Path(__file__).resolve().parents[1] / "rtl"


def instance_table(known):
    """{module: {instance name: module}} of the instances that each module makes of the others."""
    modules = [name for name, (_, kind, _) in known.items() if kind == "module"]
    table = {}
    for name in modules:
        code = known[name][2]
        found = {}
        for other in modules:
            pattern = rf"\b{other}\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*(?:\[[^\]]*\]\s*)*\("
            for match in re.finditer(pattern, code):
                found[match.group(1)] = other
        table[name] = found
    return table


def module_of(pin, top, table):
    """(module, instance path) of the deepest RTL module on a pin's hierarchical name."""
    if "/" not in pin:
        return top, ""
    module, path, walked = top, "", []
    for segment in pin.rsplit("/", 1)[0].split("."):
        walked.append(segment)
        name = re.sub(r"\[.*$", "", segment)
        if name in table.get(module, {}):
            module = table[module][name]
            path = ".".join(walked)
    return module, path


def short(pin, path):
    return pin[len(path) + 1:] if path and pin.startswith(path + ".") else pin


def main(words):
    if len(words) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    level, paths_file, out_file = words
    table = instance_table(units(RTL))
    notes, rows = [], []
    for line in Path(paths_file).read_text().splitlines():
        if line.startswith("#"):
            notes.append(line.lstrip("# "))
        elif line and not line.startswith("slack_ps"):
            rows.append(line.split("\t"))

    groups = {}
    for slack, start, end, start_clock, end_clock, arrival, levels, wire, distance in rows:
        module, path = module_of(end, level, table)
        groups.setdefault((module, path), []).append(
            (float(slack), start, end, start_clock, end_clock, float(arrival), int(levels), float(wire), float(distance)))

    text = [f"{level}: the {len(rows)} worst setup paths after placement", ""]
    text += [
        "Timed at SS with the func constraints and ideal clocks, on placement estimates of the wires.",
        "Each path is listed under the RTL module that holds its endpoint. Times are in ps and distances",
        "in um; wire is the part of the arrival spent on wires, distance runs from start to end pin.",
        "",
    ]
    text += notes + [""]
    for (module, path), items in sorted(groups.items(), key=lambda item: min(row[0] for row in item[1])):
        where = f" ({path})" if path else ""
        text.append(f"{module}{where}: {len(items)} paths, worst slack {min(row[0] for row in items):.1f}")
        text.append(f"  {'slack':>7} {'arrival':>7} {'levels':>6} {'wire':>6} {'um':>6}  start -> end")
        for slack, start, end, start_clock, end_clock, arrival, levels, wire, distance in sorted(items):
            start_module, _ = module_of(start, level, table)
            start_name = short(start, path) if start_module == module else f"{start} ({start_module})"
            clocks = "" if start_clock == end_clock else f"  [{start_clock} to {end_clock}]"
            text.append(f"  {slack:7.1f} {arrival:7.1f} {levels:6d} {wire:6.1f} {distance:6.1f}  "
                        f"{start_name} -> {short(end, path)}{clocks}")
        text.append("")
    Path(out_file).write_text("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
