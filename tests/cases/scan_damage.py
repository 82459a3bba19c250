#!/usr/bin/env python3
"""Writes a copy of a placed netlist with one scan fault, and the fault line that the chain trace must print.

  scan_damage.py cut NETLIST ORDER OUT      SI of the 1000th flop of chain 2 left open
  scan_damage.py swap NETLIST ORDER OUT     SI of the 500th and 1500th flops of chain 1 exchanged
  scan_damage.py clock NETLIST ORDER OUT    the 1000th flop of chain 0 clocked from ring_clk
  scan_damage.py sync NETLIST ORDER OUT     chain 3 cut after its first synchronizer stage, which drives scan_out[3]
  scan_damage.py wiring NETLIST OUT         the top's two upper scan inputs of u_cam1 exchanged

ORDER is the chain order that the trace wrote for the undamaged netlist.
"""

import re
import sys
from pathlib import Path


def flop_at(order, chain, position):
    for line in Path(order).read_text().splitlines():
        index, place, name = line.split(" ", 2)
        if int(index) == chain and int(place) == position:
            return name
    sys.exit(f"no flop {position} on chain {chain} in {order}")


def first_stage_on(order, chain):
    """The chain's first synchronizer stage and its position."""
    for line in Path(order).read_text().splitlines():
        index, place, name = line.split(" ", 2)
        if int(index) == chain and re.search(r"\.meta(\[[0-9]+\])?\$", name):
            return name, int(place)
    sys.exit(f"no synchronizer stage on chain {chain} in {order}")


def pin_span(text, flop, pin="SI"):
    """Start and end of the net inside .PIN( ) of an instance."""
    head = text.find(f" \\{flop} ")
    if head < 0:
        sys.exit(f"no instance {flop}")
    end = text.find(";", head)
    found = re.compile(rf"\.{pin}\(([^)]*)\)").search(text, head, end)
    if not found:
        sys.exit(f"{flop} has no {pin}")
    return found.start(1), found.end(1)


def main():
    mode = sys.argv[1]
    text = Path(sys.argv[2]).read_text()
    out = Path(sys.argv[-1])

    if mode == "cut":
        flop = flop_at(sys.argv[3], 2, 1000)
        start, end = pin_span(text, flop)
        text = text[:start] + text[end:]
        expect = f"FAIL {flop}: SI is open"
        chains = [2]
    elif mode == "swap":
        first = flop_at(sys.argv[3], 1, 500)
        second = flop_at(sys.argv[3], 1, 1500)
        first_start, first_end = pin_span(text, first)
        second_start, second_end = pin_span(text, second)
        first_net = text[first_start:first_end]
        second_net = text[second_start:second_end]
        # the later span first, so the earlier offsets hold
        spans = sorted([(first_start, first_end, second_net), (second_start, second_end, first_net)], reverse=True)
        for start, end, net in spans:
            text = text[:start] + net + text[end:]
        expect = "FAIL 1000 scan flops are on no chain"
        chains = [1]
    elif mode == "clock":
        flop = flop_at(sys.argv[3], 0, 1000)
        start, end = pin_span(text, flop, "CLK")
        text = text[:start] + "ring_clk" + text[end:]
        expect = f"FAIL chain 0: 1 flops are not clocked by core_clk, such as {flop} (ring_clk)"
        chains = [0]
    elif mode == "sync":
        flop, position = first_stage_on(sys.argv[3], 3)
        start, end = pin_span(text, flop, "QN")
        stage_net = text[start:end]
        start, end = pin_span(text, flop_at(sys.argv[3], 3, position + 1))
        text = text[:start] + text[end:]
        found = re.compile(r"assign scan_out\[3\] = ([^;]+);").search(text)
        if not found:
            # an output buffer drives the port
            port = text.find(".Y(scan_out[3])")
            head = text.rfind(";", 0, port)
            found = re.compile(r"\.A\(([^)]*)\)").search(text, head, port)
        if not found:
            sys.exit("no driver of scan_out[3]")
        text = text[:found.start(1)] + stage_net + text[found.end(1):]
        expect = f"FAIL chain 3: ends on the synchronizer stage {flop}"
        chains = [3]
    elif mode == "wiring":
        head = text.find(" trk_cam u_cam1 (")
        found = re.compile(r"\.scan_in\(\{\s*([^,\s]+),\s*([^,\s]+),").search(text, head)
        if head < 0 or not found:
            sys.exit("no scan_in concatenation on u_cam1")
        upper, lower = found.group(1), found.group(2)
        text = text[:found.start(1)] + lower + text[found.end(1):found.start(2)] + upper + text[found.end(2):]
        expect = "FAIL u_cam1/scan_in[3] is driven by"
        chains = [6, 7]
    else:
        sys.exit(f"unknown fault {mode}")

    out.write_text(text)
    Path(f"{out}.expect").write_text(expect + "\n")
    Path(f"{out}.chains").write_text(" ".join(str(chain) for chain in chains) + "\n")
    print(f"{mode}: {expect}")


if __name__ == "__main__":
    main()
