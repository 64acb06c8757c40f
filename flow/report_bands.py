"""Standard cell area and density by region of a placed or routed DEF.

Each region is --region NAME:X1,Y1,X2,Y2 (um). A cell counts in the region
that holds its centre; fillers and macros are left out. The density is the
cell area over the region's area less the macros' halos that reach into
it (--halo, um), so it compares with the placer's target density. Cells in
no region are reported too.

    python3 flow/report_bands.py --def 6_placed.def --lef cells.lef --lef sram.lef \
        --region band1:10,952,2240,1322 out.rpt
"""

import argparse
import re
import sys


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--region", action="append", required=True)
    parser.add_argument("--halo", type=float, default=20.0)
    parser.add_argument("output")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    regions = []
    for text in args.region:
        name, _, numbers = text.partition(":")
        values = [float(value) for value in numbers.split(",")]
        if len(values) != 4:
            sys.exit(f"bands: bad region {text}")
        regions.append((name, values))

    units = None
    macros = []
    cells = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                match = pattern.match(line)
                if not match:
                    continue
                _, master, _, x, y, orient = match.groups()
                if master not in sizes:
                    sys.exit(f"bands: no LEF size for {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(x) / units, int(y) / units
                if master.startswith("RM_"):
                    macros.append((x, y, x + width, y + height))
                elif not re.match(r"sg13g2_(fill|decap)", master):
                    cells.append((x + width / 2, y + height / 2, width * height))
    if units is None or not cells:
        sys.exit(f"bands: no units or no placed cells in {args.def_file}")

    def overlap(a, b):
        return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))

    lines = [f"standard cells by region, from {args.def_file} ({len(cells)} cells, fillers aside)",
             f"{'region':<10} {'area um2':>10} {'halo um2':>10} {'cells':>7} {'cell um2':>10} {'density':>8}"]
    total_area = sum(area for _, _, area in cells)
    placed = 0.0
    for name, box in regions:
        region_area = (box[2] - box[0]) * (box[3] - box[1])
        halo_area = sum(overlap(box, (m[0] - args.halo, m[1] - args.halo, m[2] + args.halo, m[3] + args.halo)) - overlap(box, m)
                        for m in macros)
        count = 0
        area = 0.0
        for cx, cy, cell_area in cells:
            if box[0] <= cx < box[2] and box[1] <= cy < box[3]:
                count += 1
                area += cell_area
        placed += area
        free = region_area - halo_area - sum(overlap(box, m) for m in macros)
        lines.append(f"{name:<10} {region_area:10.0f} {halo_area:10.0f} {count:7d} {area:10.0f} {100.0 * area / free:7.1f}%")
    lines.append(f"{'elsewhere':<10} {'':>10} {'':>10} {'':>7} {total_area - placed:10.0f}")
    lines.append(f"{'all':<10} {'':>10} {'':>10} {len(cells):7d} {total_area:10.0f}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
