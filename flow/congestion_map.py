"""Congestion map of a global route, as a PNG.

Reads the macros and the die from a DEF and the congested cells of the
global router's congestion report (which the router writes only when a
cell is over capacity; --log then names the stage's log, which must show
a finished route and no overflow, by the patterns --route-line and
--overflow-line), and draws the die with its macros in
grey and every cell over capacity in red (horizontal) or blue (vertical),
stronger with the overflow. Prints the count of congested cells and their
overflow by direction, in total and inside each rectangle named with
--area NAME:X1,Y1,X2,Y2 (um).

    python3 flow/congestion_map.py --def 6_placed.def --report 9_congestion.rpt \
        --area corridor:713,585,1537,952 out.png
"""

import argparse
import os
import re
import struct
import sys
import zlib

import numpy as np

SCALE = 3.0  # um per pixel


def read_def(path):
    units = None
    die = None
    macros = []
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(RM_\S+)\s+.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    macros.append((match.group(1), match.group(2), float(match.group(3)), float(match.group(4))))
    if units is None or die is None:
        sys.exit(f"congestion map: no units or die area in {path}")
    return units, [value / units for value in die], [(name, master, x / units, y / units) for name, master, x, y in macros]


MACRO_SIZE = {
    "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97),
    "RM_IHPSG13_2P_512x32_c2_bm_bist": (685.49, 219.77),
}


def read_report(path, log, overflow_line, route_line):
    """The congested cells of a report. The router writes no report when no
    cell is over capacity, so a missing report counts as none only where
    the stage's log shows a finished route (route_line) and no line of
    overflow (overflow_line), both regular expressions."""
    if not os.path.exists(path):
        if log is None or overflow_line is None or route_line is None:
            sys.exit(f"congestion map: no report {path}, and no --log with its two patterns to tell why")
        with open(log) as handle:
            text = handle.read()
        if re.search(overflow_line, text, re.MULTILINE):
            sys.exit(f"congestion map: no report {path}, but {log} tells of overflow")
        if not re.search(route_line, text, re.MULTILINE):
            sys.exit(f"congestion map: no report {path}, and {log} shows no finished global route")
        print(f"congestion map: no report {path}; {log} shows the route and no overflow")
        return []
    cells = []
    kind = None
    usage = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                kind = "H" if "Horizontal" in line else "V" if "Vertical" in line else None
                if kind is None:
                    sys.exit(f"congestion map: unknown violation type in {path}: {line.strip()}")
            elif "comment:" in line:
                match = re.search(r"capacity:(\d+) usage:(\d+)", line)
                if not match:
                    sys.exit(f"congestion map: unparsed comment in {path}: {line.strip()}")
                usage = int(match.group(2)) - int(match.group(1))
            elif "bbox" in line:
                numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
                if len(numbers) != 4 or kind is None or usage is None:
                    sys.exit(f"congestion map: unparsed cell in {path}: {line.strip()}")
                cells.append((kind, usage, numbers))
                kind = None
                usage = None
    return cells


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--area", action="append", default=[])
    parser.add_argument("--log", help="the global route stage's log, read where the report is missing")
    parser.add_argument("--overflow-line", help="pattern of the router's overflow line in the log")
    parser.add_argument("--route-line", help="pattern of a line that shows a finished global route")
    parser.add_argument("output")
    args = parser.parse_args()

    _, die, macros = read_def(args.def_file)
    cells = read_report(args.report, args.log, args.overflow_line, args.route_line)
    width = int(round((die[2] - die[0]) / SCALE)) + 1
    height = int(round((die[3] - die[1]) / SCALE)) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def box(x1, y1, x2, y2):
        c1 = max(0, int((x1 - die[0]) / SCALE))
        c2 = min(width, max(c1 + 1, int(round((x2 - die[0]) / SCALE))))
        r1 = max(0, int((die[3] - y2) / SCALE))
        r2 = min(height, max(r1 + 1, int(round((die[3] - y1) / SCALE))))
        return slice(r1, r2), slice(c1, c2)

    for name, master, x, y in macros:
        if master not in MACRO_SIZE:
            sys.exit(f"congestion map: unknown macro master {master}")
        w, h = MACRO_SIZE[master]
        image[box(x, y, x + w, y + h)] = (190, 190, 190)

    areas = []
    for text in args.area:
        name, _, numbers = text.partition(":")
        values = [float(value) for value in numbers.split(",")]
        if len(values) != 4:
            sys.exit(f"congestion map: bad area {text}")
        areas.append((name, values))
        rows, columns = box(*values)
        image[rows.start, columns] = (0, 150, 0)
        image[rows.stop - 1, columns] = (0, 150, 0)
        image[rows, columns.start] = (0, 150, 0)
        image[rows, columns.stop - 1] = (0, 150, 0)

    totals = {"H": [0, 0], "V": [0, 0]}
    in_area = {name: {"H": [0, 0], "V": [0, 0]} for name, _ in areas}
    for kind, overflow, (x1, y1, x2, y2) in cells:
        totals[kind][0] += 1
        totals[kind][1] += overflow
        strength = min(255, 120 + 45 * overflow)
        colour = (strength, 0, 0) if kind == "H" else (0, 0, strength)
        rows, columns = box(x1 - 3.0, y1 - 3.0, x2 + 3.0, y2 + 3.0)
        image[rows, columns] = colour
        for name, (a1, b1, a2, b2) in areas:
            if x1 < a2 and a1 < x2 and y1 < b2 and b1 < y2:
                in_area[name][kind][0] += 1
                in_area[name][kind][1] += overflow

    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
    write_png(args.output, image)
    print(f"congestion map: {args.report}")
    print(f"all        horizontal {totals['H'][0]} cells, overflow {totals['H'][1]}; "
          f"vertical {totals['V'][0]} cells, overflow {totals['V'][1]}")
    for name, _ in areas:
        figures = in_area[name]
        print(f"{name:<10} horizontal {figures['H'][0]} cells, overflow {figures['H'][1]}; "
              f"vertical {figures['V'][0]} cells, overflow {figures['V'][1]}")
    print(f"picture {args.output}")


if __name__ == "__main__":
    main()
