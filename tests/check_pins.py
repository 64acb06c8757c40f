#!/usr/bin/env python3
"""Check that a layout's pins equal a released abstract and pin order."""

import argparse
import re
import sys


def rounded(value):
    return round(value, 3)


# DEF PINS
def def_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    count = int(section.group(1))
    pins = {}
    for entry in re.split(r"\n\s*- ", "\n" + section.group(2))[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layer or not place:
                raise ValueError(f"{path}: pin {name} has a port without a layer or a placement")
            if place.group(3) != "N":
                raise ValueError(f"{path}: pin {name} has orientation {place.group(3)}, only N is read")
            x0, y0, x1, y1 = (int(layer.group(i)) for i in range(2, 6))
            px, py = int(place.group(1)), int(place.group(2))
            box = tuple(rounded(v / scale) for v in (px + x0, py + y0, px + x1, py + y1))
            shapes.append((layer.group(1), box))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).lower() if use else "",
            "shapes": sorted(shapes),
        }
    if len(pins) != count:
        raise ValueError(f"{path}: PINS says {count}, {len(pins)} read")
    return pins


# LEF PINS
def lef_pins(path):
    pins = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
            pins[name] = []
        elif words[0] == "END" and name is not None and len(words) > 1 and words[1] == name:
            name = None
        elif name is not None and words[0] == "LAYER":
            layer = words[1]
        elif name is not None and words[0] == "RECT":
            box = tuple(rounded(float(v)) for v in words[1:5])
            pins[name].append((layer, box))
    if not pins:
        raise ValueError(f"{path}: no PIN read")
    return {name: sorted(shapes) for name, shapes in pins.items()}


# PIN ORDER
def order_rows(path):
    lines = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    if not lines or lines[0] != "name,direction,use,side,layer,x_um,y_um":
        raise ValueError(f"{path}: unexpected header")
    rows = []
    for line in lines[1:]:
        name, direction, use, side, layer, x, y = line.split(",")
        rows.append((name, direction, use, layer, rounded(float(x)), rounded(float(y))))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--order", required=True)
    args = parser.parse_args()

    try:
        layout = def_pins(args.def_file)
        abstract = lef_pins(args.lef)
        order = order_rows(args.order)
    except (OSError, ValueError) as error:
        print(f"check_pins: cannot run: {error}")
        return 1

    faults = []
    for name in sorted(set(layout) ^ set(abstract)):
        where = "layout" if name in layout else "released abstract"
        faults.append(f"pin {name} only in the {where}")
    for name in sorted(set(layout) & set(abstract)):
        if layout[name]["shapes"] != abstract[name]:
            faults.append(f"pin {name}: layout {layout[name]['shapes']} against released {abstract[name]}")

    # Each row of the released order is one pin shape, at its centre.
    centres = []
    for name, pin in layout.items():
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            centres.append((name, pin["direction"], pin["use"], layer, rounded((x0 + x1) / 2), rounded((y0 + y1) / 2)))
    missing = sorted(set(order) - set(centres))
    extra = sorted(set(centres) - set(order))
    for row in missing[:20]:
        faults.append(f"released order row {row} has no pin shape in the layout")
    for row in extra[:20]:
        faults.append(f"layout pin shape {row} is not in the released order")

    shapes = sum(len(pin["shapes"]) for pin in layout.values())
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    verdict = "PASS" if not faults else "FAIL"
    print(f"{verdict} pins: {len(layout)} pins, {shapes} shapes against {args.lef} and {len(order)} rows of {args.order}, "
          f"{len(faults)} differences")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
