import argparse
import csv
import math
import re
import struct
import sys
import zlib

SUPPLY_VOLTS = {"VDD": 1.2, "VSS": 0.0}

BIN_PIXELS = 5
MARGIN = 30
GAP = 50
TITLE_HEIGHT = 40
SCALE_HEIGHT = 70

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
EMPTY = (205, 205, 205)  # bin without a supply pin
WORST = (230, 0, 0)

# Viridis, sampled at five points and interpolated linearly between them.
COLOUR_STOPS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]

# 5 x 7 glyphs, one string a row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11111", "00010", "00100", "00010", "00001", "10001", "01110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "N": ["10001", "11001", "10101", "10011", "10001", "10001", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
}
TEXT_SCALE = 2


def fail(message):
    sys.exit(f"ir_map: {message}")


def open_text(path):
    try:
        return open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# INPUTS
def read_die(lef_path, macro):
    inside = False
    with open_text(lef_path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                match = re.fullmatch(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line.strip())
                if not match:
                    fail(f"{lef_path}: unparsed SIZE line: {line.strip()}")
                return float(match.group(1)), float(match.group(2))
            elif inside and words[:2] == ["END", macro]:
                break
    fail(f"{lef_path}: no SIZE for macro {macro}")


def read_taps(pins_path, layer):
    taps = {net: [] for net in SUPPLY_VOLTS}
    with open_text(pins_path) as pins:
        # The pin order view opens with its generated-file comment.
        reader = csv.DictReader(line for line in pins if not line.startswith("#"))
        for field in ("name", "layer", "x_um", "y_um"):
            if field not in (reader.fieldnames or []):
                fail(f"{pins_path}: no column {field}")
        for row in reader:
            if row["name"] in taps and row["layer"] == layer:
                try:
                    point = (float(row["x_um"]), float(row["y_um"]))
                except ValueError:
                    fail(f"{pins_path}:{reader.line_num}: unparsed position")
                if point not in taps[row["name"]]:
                    taps[row["name"]].append(point)
    for net, points in taps.items():
        if not points:
            fail(f"{pins_path}: no {layer} pin of {net}")
    return taps


def read_drops(path, net, die, columns, rows):
    width, height = die
    grid = [[None] * columns for _ in range(rows)]
    worst = None
    count = 0
    with open_text(path) as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header is None or header[-3:] != ["X location", "Y location", "Voltage"]:
            fail(f"{path}: header does not end with X location, Y location, Voltage")
        for row in reader:
            where = f"{path}:{reader.line_num}"
            if len(row) != len(header):
                fail(f"{where}: {len(row)} fields, expected {len(header)}")
            try:
                x, y, volts = (float(value) for value in row[-3:])
            except ValueError:
                fail(f"{where}: unparsed line: {','.join(row)}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                fail(f"{where}: value not finite")
            if not (0 <= x <= width and 0 <= y <= height):
                fail(f"{where}: ({x}, {y}) um is outside the die")
            drop = abs(volts - SUPPLY_VOLTS[net]) * 1000.0
            column = min(int(x / width * columns), columns - 1)
            row_index = min(int(y / height * rows), rows - 1)
            if grid[row_index][column] is None or drop > grid[row_index][column]:
                grid[row_index][column] = drop
            if worst is None or drop > worst[0]:
                worst = (drop, x, y, row[0])
            count += 1
    if count == 0:
        fail(f"{path}: no pin voltages, the grid is empty")
    return grid, worst, count


def check_report(report_path, net, worst_drop):
    with open_text(report_path) as report:
        for line in report:
            match = re.match(rf"{net}_drop\s+([0-9.]+) mV", line)
            if match:
                reported = float(match.group(1))
                if abs(reported - worst_drop) > 0.006:
                    fail(f"{net} worst drop {worst_drop:.3f} mV differs from {reported:.2f} mV in {report_path}")
                return
    fail(f"{report_path}: no {net}_drop line")


# DRAWING
class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(WHITE * width) for _ in range(height)]

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = bytes(colour)

    def fill(self, left, top, width, height, colour):
        for y in range(top, top + height):
            for x in range(left, left + width):
                self.put(x, y, colour)

    def frame(self, left, top, width, height, colour, thickness=1):
        self.fill(left, top, width, thickness, colour)
        self.fill(left, top + height - thickness, width, thickness, colour)
        self.fill(left, top, thickness, height, colour)
        self.fill(left + width - thickness, top, thickness, height, colour)

    def text(self, left, top, string, colour=BLACK):
        for character in string:
            for row, bits in enumerate(GLYPHS[character]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(left + column * TEXT_SCALE, top + row * TEXT_SCALE,
                                  TEXT_SCALE, TEXT_SCALE, colour)
            left += 6 * TEXT_SCALE

    def write_png(self, path, comment):
        raw = b"".join(b"\x00" + bytes(line) for line in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as image:
            image.write(b"\x89PNG\r\n\x1a\n")
            image.write(chunk(b"IHDR", header))
            image.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
            image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            image.write(chunk(b"IEND", b""))


def text_width(string):
    return len(string) * 6 * TEXT_SCALE - TEXT_SCALE


def colour_of(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(COLOUR_STOPS) - 1)
    index = min(int(fraction), len(COLOUR_STOPS) - 2)
    part = fraction - index
    low, high = COLOUR_STOPS[index], COLOUR_STOPS[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True, help="pin voltages of VDD (CSV)")
    parser.add_argument("--vss", required=True, help="pin voltages of VSS (CSV)")
    parser.add_argument("--lef", required=True, help="abstract that gives the die size")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--pins", required=True, help="pin table with the supply taps")
    parser.add_argument("--tap-layer", default="TopMetal1")
    parser.add_argument("--report", help="drop report whose worst figures must match")
    parser.add_argument("--columns", type=int, default=90)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die_width, die_height = read_die(args.lef, args.macro)
    columns = args.columns
    rows = max(1, round(columns * die_height / die_width))
    taps = read_taps(args.pins, args.tap_layer)

    results = {}
    for net, path in (("VDD", args.vdd), ("VSS", args.vss)):
        grid, worst, count = read_drops(path, net, (die_width, die_height), columns, rows)
        filled = sum(value is not None for line in grid for value in line)
        if args.report:
            check_report(args.report, net, worst[0])
        results[net] = (grid, worst)
        print(f"{net}: {count} pins in {filled} of {columns * rows} bins, worst {worst[0]:.2f} mV "
              f"at ({worst[1]:.1f}, {worst[2]:.1f}) um on {worst[3]}")
    full_scale = max(worst[0] for _, worst in results.values())
    if full_scale <= 0:
        fail("every drop is zero, so there is no scale")

    # LAYOUT OF THE PICTURE
    panel_width = columns * BIN_PIXELS
    panel_height = rows * BIN_PIXELS
    pixels_per_um = panel_width / die_width
    canvas = Canvas(2 * panel_width + GAP + 2 * MARGIN,
                    TITLE_HEIGHT + panel_height + SCALE_HEIGHT)

    # PANELS
    for panel, net in enumerate(("VDD", "VSS")):
        grid, worst = results[net]
        left = MARGIN + panel * (panel_width + GAP)
        top = TITLE_HEIGHT
        canvas.text(left, 12, f"{net} {worst[0]:.2f} mV")
        canvas.text(left + panel_width - text_width("N"), 12, "N")

        # Row 0 of the grid is the south edge, so it goes at the bottom.
        for row_index, line in enumerate(grid):
            y = top + (rows - 1 - row_index) * BIN_PIXELS
            for column, drop in enumerate(line):
                colour = EMPTY if drop is None else colour_of(drop / full_scale)
                canvas.fill(left + column * BIN_PIXELS, y, BIN_PIXELS, BIN_PIXELS, colour)
        canvas.frame(left - 1, top - 1, panel_width + 2, panel_height + 2, BLACK)

        def to_pixel(x, y):
            return (left + round(x * pixels_per_um),
                    top + round((die_height - y) * pixels_per_um))

        for tap in taps[net]:
            x, y = to_pixel(*tap)
            canvas.fill(x - 5, y - 5, 11, 11, BLACK)
            canvas.fill(x - 3, y - 3, 7, 7, WHITE)

        x, y = to_pixel(worst[1], worst[2])
        canvas.frame(x - 8, y - 8, 17, 17, WORST, 2)
        canvas.fill(x - 1, y - 1, 3, 3, WORST)

    # COLOUR SCALE
    scale_left = MARGIN + panel_width // 2
    scale_width = panel_width + GAP
    scale_top = TITLE_HEIGHT + panel_height + 14
    for offset in range(scale_width):
        canvas.fill(scale_left + offset, scale_top, 1, 14, colour_of(offset / (scale_width - 1)))
    canvas.frame(scale_left - 1, scale_top - 1, scale_width + 2, 16, BLACK)
    canvas.text(scale_left - text_width("0") - 8, scale_top, "0")
    canvas.text(scale_left + scale_width + 8, scale_top, f"{full_scale:.2f} mV")

    canvas.write_png(args.output, "Generated by flow/ir_map.py from " + ", ".join((args.vdd, args.vss)))
    print(f"ir map: {args.output}, scale 0 to {full_scale:.2f} mV, "
          f"bins {die_width / columns:.1f} x {die_height / rows:.1f} um")


if __name__ == "__main__":
    main()
