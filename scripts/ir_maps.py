#!/usr/bin/env python3
"""Static IR drop maps at 1.25 times peak power, drawn from the voltage files of a sign-off run."""

import argparse
import gzip
import math
import re
import struct
import sys
import tomllib
import zlib
from array import array
from pathlib import Path

NETS = ("VDD", "VSS")
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

# static drop is linear in current, so the sign-off drop at peak is scaled by the margin
PEAK_SCALE = 1.25
STACK_LIMIT_PCT = 3.0
SUPPLY_V = 0.7
OVERDRIVE = 1.10
EMPTY = -1.0

# the top's own pins this close to a partition outline are its edge figure
EDGE_BAND_UM = 6.0

MAP_WIDTH_PX = 560
FONT_SCALE = 2

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
NO_PIN = (212, 212, 212)
ABOVE_LIMIT = (230, 0, 230)
SCALE_STOPS = [
    (0.00, (24, 38, 140)),
    (0.25, (30, 120, 225)),
    (0.50, (40, 190, 120)),
    (0.75, (245, 205, 40)),
    (1.00, (205, 25, 25)),
]

# 5x9 glyphs, one hex byte per row from the top, bit 4 is the left column
GLYPHS = {
    '0': "0e11131519110e0000", '1': "040c040404040e0000", '2': "0e11010204081f0000",
    '3': "1f02040201110e0000", '4': "02060a121f02020000", '5': "1f101e0101110e0000",
    '6': "0608101e11110e0000", '7': "1f0102040808080000", '8': "0e11110e11110e0000",
    '9': "0e11110f01020c0000", 'A': "0e11111f1111110000", 'B': "1e11111e11111e0000",
    'C': "0e11101010110e0000", 'D': "1e11111111111e0000", 'E': "1f10101e10101f0000",
    'F': "1f10101e1010100000", 'G': "0e11101711110f0000", 'H': "1111111f1111110000",
    'I': "0e04040404040e0000", 'J': "0702020202120c0000", 'K': "111214181412110000",
    'L': "1010101010101f0000", 'M': "111b15151111110000", 'N': "111119151311110000",
    'O': "0e11111111110e0000", 'P': "1e11111e1010100000", 'Q': "0e11111115120d0000",
    'R': "1e11111e1412110000", 'S': "0f10100e01011e0000", 'T': "1f0404040404040000",
    'U': "1111111111110e0000", 'V': "1111110a0a0a040400", 'W': "1111111515150a0000",
    'X': "11110a040a11110000", 'Y': "11110a040404040000", 'Z': "1f01020408101f0000",
    'a': "00000e010f110f0000", 'b': "1010161911111e0000", 'c': "00000e1010110e0000",
    'd': "01010d1311110f0000", 'e': "00000e111f100e0000", 'f': "0609081c0808080000",
    'g': "00000f11110f01110e", 'h': "101016191111110000", 'i': "04000c0404040e0000",
    'j': "02000602020202120c", 'k': "101012141814120000", 'l': "0c04040404040e0000",
    'm': "00001a151515150000", 'n': "000016191111110000", 'o': "00000e1111110e0000",
    'p': "00001e11111e101010", 'q': "00000f11110f010101", 'r': "000016191010100000",
    's': "00000f100e011e0000", 't': "08081c080809060000", 'u': "0000111111130d0000",
    'v': "00001111110a040000", 'w': "0000111115150a0000", 'x': "0000110a040a110000",
    'y': "00001111110f01110e", 'z': "00001f0204081f0000", '.': "00000000000c0c0000",
    ',': "00000000000c0c0408", ':': "000c0c000c0c000000", '%': "181902040813030000",
    '(': "020408080804020000", ')': "080402020204080000", '-': "0000001f0000000000",
    '+': "0004041f0404000000", '=': "00001f001f00000000", '/': "000102040810000000",
    '_': "000000000000001f00", '<': "020408100804020000", '>': "080402010204080000",
    '[': "0e08080808080e0000", ']': "0e02020202020e0000",
}
GLYPH_ROWS = 9
GLYPH_ADVANCE = 6

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class Failure(Exception):
    pass


def supply_from_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as liberty:
            for number, line in enumerate(liberty):
                match = re.search(r"\bnom_voltage\s*:\s*([0-9.eE+-]+)", line)
                if match:
                    return float(match.group(1))
                if number > 500:
                    break
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    raise Failure(f"no nom_voltage in the header of {path}")


def limit_pct(limits_dir, level):
    path = limits_dir / f"{level}.limits.toml"
    try:
        limits = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read the limits of {level} from {path}: {error}")
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise Failure(f"{path} gives no [limits] ir_drop_pct")
    return float(value)


def read_layout(path, partition_master=None):
    """Die outline in um, and the placements of partition_master as (name, x, y, orientation)."""
    if not path.is_file():
        raise Failure(f"missing {path}")
    units = None
    outline = None
    placements = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                outline = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("END COMPONENTS") or (partition_master is None and line.startswith("COMPONENTS")):
                break
            elif partition_master:
                match = COMPONENT.match(line)
                if match and match.group(2) == partition_master:
                    placements.append((match.group(1), float(match.group(3)), float(match.group(4)), match.group(5)))
    if units is None or outline is None:
        raise Failure(f"no UNITS or DIEAREA in {path}")
    outline = tuple(value / units for value in outline)
    placements = [(name, x / units, y / units, orientation) for name, x, y, orientation in placements]
    return outline, placements


class NetMap:
    def __init__(self, level, net, outline, bin_um):
        self.level = level
        self.net = net
        self.outline = outline
        self.bin_um = bin_um
        self.columns = max(1, math.ceil((outline[2] - outline[0]) / bin_um - 1e-9))
        self.rows = max(1, math.ceil((outline[3] - outline[1]) / bin_um - 1e-9))
        self.bins = array("d", [EMPTY]) * (self.columns * self.rows)
        self.pins = 0
        self.worst = (-math.inf, "", 0.0, 0.0)
        self.instance_drop = {}
        self.edge_worst = {}

    def bin_of(self, x, y):
        column = min(self.columns - 1, int((x - self.outline[0]) / self.bin_um))
        row = min(self.rows - 1, int((y - self.outline[1]) / self.bin_um))
        return row * self.columns + column


def read_net(path, level, net, supply, outline, bin_um, watched=(), edges=()):
    """Drop of every pin at 1.25 times peak, binned to the worst per bin."""
    if not path.is_file():
        raise Failure(f"missing {path}")
    ceiling = supply * OVERDRIVE
    tolerance = 1e-6
    x0, y0, x1, y1 = outline
    watched = set(watched)
    result = NetMap(level, net, outline, bin_um)
    bins = result.bins

    with open(path) as voltages:
        header = voltages.readline().rstrip("\n")
        if header != HEADER:
            raise Failure(f"{path}: header is '{header[:80]}', not '{HEADER}'")
        number = 1
        for line in voltages:
            number += 1
            if not line.endswith("\n"):
                raise Failure(f"{path}:{number}: the last row is cut short, the file is truncated")
            fields = line[:-1].split(",")
            try:
                if len(fields) != 6 or not fields[0]:
                    raise ValueError
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
                if not (math.isfinite(x) and math.isfinite(y) and math.isfinite(volts)):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse '{line.rstrip()[:120]}'")
            if not 0.0 <= volts <= ceiling:
                raise Failure(f"{path}:{number}: {fields[0]} at {volts} V, outside 0 to {ceiling:.3f} V")
            if not (x0 - tolerance <= x <= x1 + tolerance and y0 - tolerance <= y <= y1 + tolerance):
                raise Failure(f"{path}:{number}: {fields[0]} at ({x}, {y}) lies outside the outline of {level}")

            drop = (supply - volts if net == "VDD" else volts) * PEAK_SCALE
            index = result.bin_of(x, y)
            if drop > bins[index]:
                bins[index] = drop
            if drop > result.worst[0]:
                result.worst = (drop, fields[0], x, y)
            if fields[0] in watched:
                result.instance_drop[fields[0]] = max(drop, result.instance_drop.get(fields[0], drop))
            for name, (left, bottom, right, top) in edges:
                if left - EDGE_BAND_UM <= x <= right + EDGE_BAND_UM and bottom - EDGE_BAND_UM <= y <= top + EDGE_BAND_UM \
                        and not (left < x < right and bottom < y < top):
                    result.edge_worst[name] = max(drop, result.edge_worst.get(name, drop))
            result.pins += 1

    if result.pins == 0:
        raise Failure(f"{path}: no pins, the net is empty")
    return result


def map_geometry(outline):
    width = outline[2] - outline[0]
    pixels_per_bin = max(1, math.ceil(MAP_WIDTH_PX / width))
    return width * pixels_per_bin / MAP_WIDTH_PX, pixels_per_bin


def scale_colour(fraction):
    if fraction > 1.0 + 1e-9:
        return ABOVE_LIMIT
    fraction = max(0.0, fraction)
    for (low, low_colour), (high, high_colour) in zip(SCALE_STOPS, SCALE_STOPS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return SCALE_STOPS[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(WHITE * (width * height))

    def fill(self, left, top, width, height, colour):
        left, top = max(0, left), max(0, top)
        right, bottom = min(self.width, left + width), min(self.height, top + height)
        if right <= left:
            return
        span = bytes(colour) * (right - left)
        for row in range(top, bottom):
            start = (row * self.width + left) * 3
            self.pixels[start:start + len(span)] = span

    def frame(self, left, top, width, height, colour, thickness=1):
        self.fill(left, top, width, thickness, colour)
        self.fill(left, top + height - thickness, width, thickness, colour)
        self.fill(left, top, thickness, height, colour)
        self.fill(left + width - thickness, top, thickness, height, colour)

    def ring(self, centre_x, centre_y, radius, width, colour):
        reach = int(radius + width) + 1
        for dy in range(-reach, reach + 1):
            for dx in range(-reach, reach + 1):
                if abs(math.hypot(dx, dy) - radius) <= width / 2:
                    self.fill(centre_x + dx, centre_y + dy, 1, 1, colour)

    def text(self, left, top, string, colour=BLACK, scale=FONT_SCALE):
        for position, character in enumerate(string):
            glyph = GLYPHS.get(character)
            if glyph is None:
                continue
            for row in range(GLYPH_ROWS):
                bits = int(glyph[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(left + (position * GLYPH_ADVANCE + column) * scale, top + row * scale,
                                  scale, scale, colour)

    def write_png(self, path):
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


def text_width(string, scale=FONT_SCALE):
    return len(string) * GLYPH_ADVANCE * scale


def tick_step(span_um):
    for step in (10, 20, 25, 50, 100, 200, 250, 500, 1000):
        if span_um / step <= 6:
            return step
    return 1000


def draw_map(net_map, pixels_per_bin, limit_mv, supply, partitions, path):
    line = GLYPH_ROWS * FONT_SCALE + 6
    left_margin = text_width("0000") + 16
    top_margin = 3 * line + 14
    map_width = net_map.columns * pixels_per_bin
    map_height = net_map.rows * pixels_per_bin
    legend_left = left_margin + map_width + 24
    bar_width = 22
    canvas = Canvas(legend_left + bar_width + 8 + text_width("00.00 mV") + 24, top_margin + map_height + 2 * line + 16)
    limit_v = limit_mv / 1000.0
    x0, y0 = net_map.outline[0], net_map.outline[1]

    def to_pixel(x, y):
        return (left_margin + int((x - x0) / net_map.bin_um * pixels_per_bin),
                top_margin + map_height - 1 - int((y - y0) / net_map.bin_um * pixels_per_bin))

    # title and worst point
    drop, name, worst_x, worst_y = net_map.worst
    canvas.text(left_margin, 6, f"{net_map.level} {net_map.net} static drop at {PEAK_SCALE} x peak power")
    canvas.text(left_margin, 6 + line, f"worst {drop * 1000:.2f} mV, {100 * drop / supply:.3f} % of {supply:g} V"
                f" (limit {100 * limit_v / supply:.3f} %)")
    place = f" ({worst_x:.1f}, {worst_y:.1f})"
    room = (canvas.width - left_margin) // text_width("0") - len(place) - 3
    shown = name if len(name) <= room else name[:room - 3] + "..."
    canvas.text(left_margin, 6 + 2 * line, f"at {shown}{place}")

    # bins
    columns, bins = net_map.columns, net_map.bins
    for row in range(net_map.rows):
        top = top_margin + map_height - (row + 1) * pixels_per_bin
        for column in range(columns):
            value = bins[row * columns + column]
            colour = NO_PIN if value == EMPTY else scale_colour(value / limit_v)
            canvas.fill(left_margin + column * pixels_per_bin, top, pixels_per_bin, pixels_per_bin, colour)

    # A macro or partition reaches the voltage file as one pin in an empty area, which would
    # be a single bin, so such pins are drawn as marked squares.
    for index, value in enumerate(bins):
        if value == EMPTY:
            continue
        row, column = divmod(index, columns)
        neighbours = [bins[(row + dy) * columns + column + dx]
                      for dy in (-1, 0, 1) for dx in (-1, 0, 1)
                      if (dx or dy) and 0 <= row + dy < net_map.rows and 0 <= column + dx < columns]
        if all(neighbour == EMPTY for neighbour in neighbours):
            centre_x = left_margin + column * pixels_per_bin + pixels_per_bin // 2
            centre_y = top_margin + map_height - row * pixels_per_bin - pixels_per_bin // 2 - 1
            canvas.fill(centre_x - 6, centre_y - 6, 13, 13, BLACK)
            canvas.fill(centre_x - 5, centre_y - 5, 11, 11, scale_colour(value / limit_v))

    # partition outlines
    for name, (left, bottom, right, top) in partitions:
        pixel_left, pixel_top = to_pixel(left, top)
        pixel_right, pixel_bottom = to_pixel(right, bottom)
        canvas.frame(pixel_left, pixel_top, pixel_right - pixel_left + 1, pixel_bottom - pixel_top + 1, BLACK, 2)
        canvas.text(pixel_left + 8, pixel_top + 8, name)

    canvas.frame(left_margin - 1, top_margin - 1, map_width + 2, map_height + 2, BLACK)
    centre_x, centre_y = to_pixel(worst_x, worst_y)
    canvas.ring(centre_x, centre_y, 11, 5, BLACK)
    canvas.ring(centre_x, centre_y, 11, 2, WHITE)

    # axes in um
    span_x = net_map.outline[2] - x0
    span_y = net_map.outline[3] - y0
    step = tick_step(max(span_x, span_y))
    for tick in range(0, int(span_x) + 1, step):
        pixel_x, _ = to_pixel(x0 + tick, y0)
        canvas.fill(pixel_x, top_margin + map_height + 1, 1, 6, BLACK)
        label = str(int(x0 + tick))
        canvas.text(pixel_x - text_width(label) // 2, top_margin + map_height + 10, label)
    for tick in range(0, int(span_y) + 1, step):
        _, pixel_y = to_pixel(x0, y0 + tick)
        canvas.fill(left_margin - 7, pixel_y, 6, 1, BLACK)
        label = str(int(y0 + tick))
        canvas.text(left_margin - 10 - text_width(label), pixel_y - GLYPH_ROWS * FONT_SCALE // 2 + 2, label)
    canvas.text(left_margin + map_width - text_width("um"), top_margin + map_height + 10 + line, "um")

    # legend strip
    label_left = legend_left + bar_width + 8
    swatch_height = line - 6
    canvas.fill(legend_left, top_margin, bar_width, swatch_height, ABOVE_LIMIT)
    canvas.text(label_left, top_margin, "above")
    canvas.fill(legend_left, top_margin + line, bar_width, swatch_height, NO_PIN)
    canvas.text(label_left, top_margin + line, "no pin")
    canvas.fill(legend_left + 4, top_margin + 2 * line, 13, 13, BLACK)
    canvas.fill(legend_left + 5, top_margin + 2 * line + 1, 11, 11, NO_PIN)
    canvas.text(label_left, top_margin + 2 * line, "macro")

    bar_top = top_margin + 4 * line
    bar_height = max(60, map_height - 5 * line)
    for offset in range(bar_height):
        canvas.fill(legend_left, bar_top + offset, bar_width, 1, scale_colour(1.0 - offset / (bar_height - 1)))
    canvas.frame(legend_left - 1, bar_top - 1, bar_width + 2, bar_height + 2, BLACK)
    labels = [(1.0, [f"{limit_mv:.2f} mV", f"{100 * limit_v / supply:.3f} %"]),
              (0.5, [f"{limit_mv / 2:.2f}"]),
              (0.0, ["0 mV"])]
    for fraction, texts in labels:
        pixel_y = bar_top + round((1.0 - fraction) * (bar_height - 1))
        canvas.fill(legend_left + bar_width, pixel_y, 5, 1, BLACK)
        for number, label in enumerate(texts):
            canvas.text(label_left, pixel_y - GLYPH_ROWS * FONT_SCALE // 2 + 2 + number * line, label)

    canvas.write_png(path)


def placed_outlines(placements, size):
    width, height = size
    outlines = []
    for name, x, y, orientation in placements:
        if orientation.lstrip("F") in ("E", "W"):
            outlines.append((name, (x, y, x + height, y + width)))
        else:
            outlines.append((name, (x, y, x + width, y + height)))
    return outlines


def map_level(run, level, supply, limits_dir, watched=(), edges=()):
    limit = limit_pct(limits_dir, level) * PEAK_SCALE
    for net in NETS:
        if not (run / "ir" / f"{net}.voltage.csv").is_file():
            raise Failure(f"missing {run / 'ir' / f'{net}.voltage.csv'}, so {run} holds no IR results")
    outline, _ = read_layout(run / "layout" / "final.def")
    bin_um, pixels_per_bin = map_geometry(outline)
    maps = {}
    for net in NETS:
        maps[net] = read_net(run / "ir" / f"{net}.voltage.csv", level, net, supply, outline, bin_um, watched, edges)
    if maps["VDD"].pins != maps["VSS"].pins:
        raise Failure(f"{level}: {maps['VDD'].pins} VDD pins against {maps['VSS'].pins} VSS pins, "
                      f"so one voltage file is incomplete")
    return maps, limit, outline, bin_um, pixels_per_bin


def report_level(maps, limit, supply, bin_um, pixels_per_bin, partitions, out):
    failures = []
    limit_mv = limit / 100 * supply * 1000
    for net, net_map in maps.items():
        drop, name, x, y = net_map.worst
        percent = 100 * drop / supply
        picture = out / f"{net_map.level}_{net}.png"
        draw_map(net_map, pixels_per_bin, limit_mv, supply, partitions, picture)
        verdict = "pass" if percent <= limit else "FAIL"
        print(f"{net_map.level:10} {net}  {drop * 1000:7.3f} mV  {percent:6.3f} %  limit {limit:.3f} %  {verdict}"
              f"  at {name} ({x:.3f}, {y:.3f})")
        print(f"{'':10}      {net_map.pins} pins in {net_map.columns} x {net_map.rows} bins of {bin_um:.2f} um,"
              f" picture {picture}")
        if percent > limit:
            failures.append(f"{net_map.level} {net} drop {percent:.3f} % is above {limit:.3f} %")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", type=Path, required=True, help="sign-off run folder of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--partition-run", type=Path, help="sign-off run folder of the partition")
    parser.add_argument("--partition-level", default="trk_cam")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--limits-dir", type=Path, default=Path("signoff"))
    parser.add_argument("--liberty", type=Path, help="typical Liberty file, whose nom_voltage is the supply")
    args = parser.parse_args()

    try:
        supply = supply_from_liberty(args.liberty) if args.liberty else SUPPLY_V
        args.out.mkdir(parents=True, exist_ok=True)
        print(f"supply {supply:g} V, drops at {PEAK_SCALE} x the sign-off power")
        failures = []

        # partition first, for its size and its own worst drop
        partitions = []
        partition_maps = None
        if args.partition_run:
            partition_maps, partition_limit, partition_outline, bin_um, pixels_per_bin = map_level(
                args.partition_run, args.partition_level, supply, args.limits_dir)
            failures += report_level(partition_maps, partition_limit, supply, bin_um, pixels_per_bin, [], args.out)
            size = (partition_outline[2] - partition_outline[0], partition_outline[3] - partition_outline[1])
            _, placements = read_layout(args.run / "layout" / "final.def", args.partition_level)
            if not placements:
                raise Failure(f"{args.level} places no {args.partition_level}")
            partitions = placed_outlines(placements, size)

        names = [name for name, _ in partitions]
        maps, limit, _, bin_um, pixels_per_bin = map_level(
            args.run, args.level, supply, args.limits_dir, names, partitions)
        failures += report_level(maps, limit, supply, bin_um, pixels_per_bin, partitions, args.out)

        # stacked drop per rail
        # The top's voltage file holds one pin for each partition instance, at the voltage that the
        # top's grid delivers to it. Where that pin is missing, the worst of the top's own pins
        # along the partition outline stands in.
        if partition_maps:
            for net in NETS:
                own, own_name, own_x, own_y = partition_maps[net].worst
                worst = None
                for name in names:
                    at_pin = maps[net].instance_drop.get(name)
                    at_edge = maps[net].edge_worst.get(name)
                    if at_pin is None and at_edge is None:
                        raise Failure(f"{args.level} {net}: no pin of {name} and none of the top's own near it")
                    top_drop, source = (at_pin, "pin") if at_pin is not None else (at_edge, "edge")
                    total = top_drop + own
                    edge_text = f", own pins along it {at_edge * 1000:.3f} mV" if at_edge is not None else ""
                    print(f"stacked    {net}  {name}: top at its {source} {top_drop * 1000:.3f} mV{edge_text}"
                          f" + {args.partition_level} {own * 1000:.3f} mV = {total * 1000:.3f} mV"
                          f" ({100 * total / supply:.3f} %)")
                    if worst is None or total > worst[0]:
                        worst = (total, name)
                percent = 100 * worst[0] / supply
                verdict = "pass" if percent <= STACK_LIMIT_PCT else "FAIL"
                print(f"stacked    {net}  {worst[0] * 1000:7.3f} mV  {percent:6.3f} %  limit {STACK_LIMIT_PCT:.3f} %"
                      f"  {verdict}  under {worst[1]}, at {own_name} ({own_x:.3f}, {own_y:.3f}) of the partition")
                if percent > STACK_LIMIT_PCT:
                    failures.append(f"stacked {net} drop {percent:.3f} % is above {STACK_LIMIT_PCT:.3f} %")
    except Failure as failure:
        print(f"ir maps: FAIL: {failure}", file=sys.stderr)
        return 1

    for failure in failures:
        print(f"ir maps: FAIL: {failure}", file=sys.stderr)
    if failures:
        return 1
    print("ir maps: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
