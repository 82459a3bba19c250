#!/usr/bin/env python3

import json
import re
import sys
from pathlib import Path

RTL = Path("rtl")
BENCH = Path("tb")


def code_of(path):
    text = path.read_text()
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def units(folder):
    """{name: (path, kind, code)} of the modules, interfaces and packages, one a file."""
    found = {}
    for path in sorted(folder.glob("*.sv")):
        code = code_of(path)
        declared = re.findall(r"^\s*(module|interface|package)\s+(?:automatic\s+|static\s+)?(\w+)", code, re.M)
        if len(declared) != 1:
            sys.exit(f"{path}: one module, interface or package a file, found {len(declared)}")
        kind, name = declared[0]
        if name in found:
            sys.exit(f"{path}: {name} is also declared in {found[name][0]}")
        found[name] = (path, kind, code)
    return found


def uses(code, name, kind):
    if kind == "package":
        return re.search(rf"\b{name}\s*::", code) is not None
    return re.search(rf"\b{name}\b\s*(#\s*\(|\w+\s*(\[[^\]]*\]\s*)*\()", code) is not None


def ordered(names, known):
    """Packages first, each after those it imports, then the rest by name."""
    packages = sorted(name for name in names if known[name][1] == "package")
    placed = []
    while packages:
        ready = [name for name in packages if not any(uses(known[name][2], other, "package") for other in packages if other != name)]
        if not ready:
            sys.exit(f"packages import each other: {', '.join(packages)}")
        placed.append(ready[0])
        packages.remove(ready[0])
    return placed + sorted(name for name in names if known[name][1] != "package")


def hierarchy(top, known):
    if top not in known:
        sys.exit(f"no file in {RTL}/ declares {top}")
    reached, waiting = set(), [top]
    while waiting:
        name = waiting.pop()
        if name in reached:
            continue
        reached.add(name)
        waiting += [other for other, (_, kind, _) in known.items() if other != name and uses(known[name][2], other, kind)]
    return reached


def rtl_files(top):
    known = units(RTL)
    return [str(known[name][0]) for name in ordered(hierarchy(top, known), known)]


def bench_files():
    known = units(BENCH)
    return [str(known[name][0]) for name in ordered(set(known), known)]


def wanted(designs):
    """{path: design with its lists worked out}. A block tested where it stands gets the rest of its host's RTL."""
    loaded = {path: json.loads(Path(path).read_text()) for path in designs}
    hosts = {design["bench"]["top"]: design["top"] for design in loaded.values() if "instance" not in design["bench"]}
    result, reached = {}, set()
    for path, design in loaded.items():
        own = rtl_files(design["top"])
        design["files"] = own
        reached.update(own)
        if "instance" in design["bench"]:
            host = hosts.get(design["bench"]["top"])
            if host is None:
                sys.exit(f"{path}: no design given here has the bench {design['bench']['top']} of its own")
            rest = [name for name in rtl_files(host) if name not in own]
            design["bench"]["files"] = rest + bench_files()
        else:
            design["bench"]["files"] = bench_files()
        result[path] = design
    for path in sorted(set(map(str, RTL.glob("*.sv"))) - reached):
        print(f"{path} is in no design's hierarchy", file=sys.stderr)
    return result


def text_of(design):
    return json.dumps(design, indent=2) + "\n"


USAGE = """usage:
  design_files.py list TOP                  the RTL files under TOP, one a line
  design_files.py update DESIGN.json ...    rewrite the file lists of these designs
  design_files.py check DESIGN.json ...     fail if a list differs from the hierarchy
  design_files.py get DESIGN.json KEY       a value, such as bench.files, one item a line"""


def main(words):
    if len(words) == 2 and words[0] == "list":
        print("\n".join(rtl_files(words[1])))
        return 0
    if len(words) == 3 and words[0] == "get":
        value = json.loads(Path(words[1]).read_text())
        for key in words[2].split("."):
            value = value[key]
        print("\n".join(map(str, value)) if isinstance(value, list) else value)
        return 0
    if len(words) >= 2 and words[0] in ("update", "check"):
        stale = []
        for path, design in wanted(words[1:]).items():
            if Path(path).read_text() != text_of(design):
                stale.append(path)
                if words[0] == "update":
                    Path(path).write_text(text_of(design))
        if words[0] == "check" and stale:
            print(f"file lists out of date in {', '.join(stale)}: run make designs", file=sys.stderr)
            return 1
        return 0
    print(USAGE, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
