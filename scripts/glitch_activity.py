#!/usr/bin/env python3
"""Activity of every net of a netlist in the two glitch runs, from their VCD files.

A net counts at most one transition per time step, and only between 0 and 1, so a pulse that opens
and closes within one step is not counted. The runs must agree on every net just before each
rising edge of the clock, where both have settled, or the run with delays has a timing fault. A net
that changed in the zero-delay run less than half a period before the edge is left out of that
edge's comparison, because it belongs to another clock (ring_clk) whose edge came just before.
The activity goes out as a table, a line per net, with its transitions per clock period and its duty.
"""

import argparse
import re
import sys
from pathlib import Path

HEADER_BLOCKS = ("$date", "$version", "$timescale", "$comment")
VAR = re.compile(r"^\$var\s+\w+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end$")


class Run:
    def __init__(self, path, windows, clock, settle_ps=None):
        self.path = path
        self.settle_ps = settle_ps
        self.recent = []
        self.windows = windows
        self.clock = clock
        self.bits = {}
        self.names = []
        self.toggles = []
        self.high = []
        self.samples = []
        self.edges = []
        self.read()

    def declare(self, number, line):
        match = VAR.match(line)
        if not match:
            raise ValueError(f"{self.path}:{number}: unparsed line: {line}")
        width, code, name, high, low = match.groups()
        width = int(width)
        if width == 1:
            names = [name if high is None else f"{name}[{high}]"]
        else:
            if high is None or low is None or abs(int(high) - int(low)) + 1 != width:
                raise ValueError(f"{self.path}:{number}: unparsed line: {line}")
            step = -1 if int(high) >= int(low) else 1
            names = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
        if code in self.bits:
            raise ValueError(f"{self.path}:{number}: the code {code} is declared twice")
        first = len(self.names)
        self.names += names
        self.bits[code] = list(range(first, first + width))

    def read(self):
        header = True
        block = False
        value = None
        pending = {}
        now = None
        clock = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if header:
                    keyword = line.split()[0] if line else ""
                    if block:
                        block = not line.endswith("$end")
                    elif line.startswith("$var"):
                        self.declare(number, line)
                    elif keyword in HEADER_BLOCKS:
                        block = not line.endswith("$end")
                    elif keyword in ("$scope", "$upscope"):
                        continue
                    elif keyword == "$enddefinitions":
                        header = False
                        if not self.names:
                            raise ValueError(f"{self.path} declares no signal")
                        clock = self.names.index(self.clock) if self.clock in self.names else None
                        if clock is None:
                            raise ValueError(f"{self.path} has no signal {self.clock}")
                        value = bytearray(b"x" * len(self.names))
                        self.toggles = [0] * len(self.names)
                        self.high = [0.0] * len(self.names)
                        self.since = [0.0] * len(self.names)
                        self.last = [-1] * len(self.names)
                    elif line:
                        raise ValueError(f"{self.path}:{number}: unparsed line: {line}")
                    continue
                if not line or line in ("$end", "$dumpvars", "$dumpoff", "$dumpon", "$dumpall"):
                    continue
                if line[0] == "#":
                    stamp = int(line[1:])
                    if now is not None and stamp < now:
                        raise ValueError(f"{self.path}:{number}: time goes back to {stamp}")
                    if now is not None and stamp != now:
                        self.settle(pending, value, now, clock, stamp)
                    now = stamp
                    continue
                if line[0] in "01xzXZ":
                    code, bits = line[1:], line[0].lower()
                elif line[0] in "bB":
                    parts = line[1:].split()
                    if len(parts) != 2:
                        raise ValueError(f"{self.path}:{number}: unparsed line: {line}")
                    bits, code = parts[0].lower(), parts[1]
                else:
                    raise ValueError(f"{self.path}:{number}: unparsed line: {line}")
                indices = self.bits.get(code)
                if indices is None:
                    raise ValueError(f"{self.path}:{number}: undeclared code {code}")
                if len(bits) < len(indices):
                    bits = bits.rjust(len(indices), "x" if bits[0] in "xz" else "0")
                if len(bits) != len(indices) or set(bits) - set("01xz"):
                    raise ValueError(f"{self.path}:{number}: unparsed line: {line}")
                for index, bit in zip(indices, bits):
                    pending[index] = bit
        if header:
            raise ValueError(f"{self.path} ends in its header")
        if now is None:
            raise ValueError(f"{self.path} holds no time step")
        self.settle(pending, value, now, clock, None)
        self.end = now
        last = self.windows[-1][1]
        if self.end < last:
            raise ValueError(f"{self.path} ends at {self.end} ps, before the last window ends at {last} ps")

    def settle(self, pending, value, now, clock, following):
        """Applies the changes of step `now`; a rising clock takes a sample of the values before them."""
        inside = next((number for number, (start, stop) in enumerate(self.windows) if start <= now <= stop), None)
        if inside is not None and pending.get(clock) == "1" and value[clock] == ord("0") and now > self.windows[inside][0]:
            self.samples.append(bytes(value))
            self.edges.append(now)
            if self.settle_ps is not None:
                limit = now - self.settle_ps
                self.recent.append({index for index, stamp in enumerate(self.last) if stamp > limit})
        for index, bit in pending.items():
            old = value[index]
            new = ord(bit)
            if old == new:
                continue
            self.last[index] = now
            if inside is not None:
                start = self.windows[inside][0]
                if now > start and old in b"01" and new in b"01":
                    self.toggles[index] += 1
                if old == ord("1"):
                    self.high[index] += now - max(self.since[index], start)
                self.since[index] = now
            value[index] = new
        pending.clear()
        # high time up to the end of a window that closes before the next step
        if inside is not None and (following is None or following > self.windows[inside][1]):
            start, stop = self.windows[inside]
            for index, bit in enumerate(value):
                if bit == ord("1"):
                    self.high[index] += stop - max(self.since[index], start)
                self.since[index] = stop


def compare(delayed, zero):
    if delayed.names != zero.names:
        raise ValueError("the two runs dumped different signals")
    if delayed.edges != zero.edges:
        raise ValueError(f"the runs sampled {len(delayed.edges)} and {len(zero.edges)} clock edges at other times")
    if not delayed.edges:
        raise ValueError("no rising clock edge inside the windows")
    faults = {}
    unknown = 0
    skipped = 0
    for edge, late, early, recent in zip(delayed.edges, delayed.samples, zero.samples, zero.recent):
        skipped += len(recent)
        for index in range(len(late)):
            if late[index] != early[index] and index not in recent:
                if early[index] in b"xz" or late[index] in b"xz":
                    unknown += 1
                faults.setdefault(delayed.names[index], []).append(edge)
    return faults, unknown, skipped


def write_activity(run, cycles, path):
    with open(path, "w") as out:
        out.write("# net transitions_per_cycle duty\n")
        for name, toggles, high in zip(run.names, run.toggles, run.high):
            out.write(f"{name} {toggles / cycles:.6g} {high / run.span:.6g}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--delayed", type=Path, required=True)
    parser.add_argument("--zero", type=Path, required=True)
    parser.add_argument("--windows", required=True, help="FROM:TO in ns, several separated by commas")
    parser.add_argument("--clock", required=True, help="the clock port, which both runs share")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", type=Path, required=True, help="folder of the activity and toggle tables")
    args = parser.parse_args()

    windows = []
    for text in args.windows.split(","):
        start, stop = (round(float(value) * 1000) for value in text.split(":"))
        if stop <= start:
            raise ValueError(f"the window {text} is empty")
        windows.append((start, stop))
    delayed = Run(args.delayed, windows, args.clock)
    zero = Run(args.zero, windows, args.clock, round(args.period_ns * 500))
    faults, unknown, skipped = compare(delayed, zero)

    span = sum(stop - start for start, stop in windows)
    cycles = span / (args.period_ns * 1000)
    args.out.mkdir(parents=True, exist_ok=True)
    for name, run in (("delayed", delayed), ("zero", zero)):
        run.span = span
        write_activity(run, cycles, args.out / f"activity_{name}.txt")
    with open(args.out / "toggles.tsv", "w") as table:
        table.write("net\tdelayed\tzero\n")
        for name, late, early in zip(delayed.names, delayed.toggles, zero.toggles):
            table.write(f"{name}\t{late}\t{early}\n")

    total_delayed, total_zero = sum(delayed.toggles), sum(zero.toggles)
    if total_zero == 0:
        raise ValueError("no net toggles in the zero-delay run")
    print(f"windows {args.windows} ns, {cycles:.1f} cycles, {len(delayed.edges)} rising edges of {args.clock} compared")
    print(f"nets {len(delayed.names)}, transitions with delays {total_delayed}, at zero delay {total_zero}, "
          f"glitch share {100.0 * (total_delayed - total_zero) / total_delayed:.1f}%")
    if faults:
        worst = sorted(faults.items(), key=lambda item: -len(item[1]))[:10]
        for name, edges in worst:
            print(f"  {name}: differs at {len(edges)} edges, first at {edges[0]} ps")
        raise ValueError(f"{len(faults)} nets differ between the runs before a clock edge "
                         f"({unknown} of the differences unknown)")
    print(f"settled values agree at every compared edge ({skipped} net samples left out, changed within half a period)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
