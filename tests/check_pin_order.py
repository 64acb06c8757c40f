#!/usr/bin/env python3
"""Check that a layout keeps a released pin order: every signal pin on its
released edge and layer, and the same sequence along each edge."""

import argparse
import re
import sys


# DEF PINS
def def_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    pins = {}
    for entry in re.split(r"\n\s*- ", "\n" + section.group(2))[1:]:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        ports = re.split(r"\+ PORT", entry)[1:] or [entry]
        if len(ports) != 1:
            raise ValueError(f"{path}: signal pin {name} has {len(ports)} ports")
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", ports[0])
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) N", ports[0])
        if not layer or not place:
            raise ValueError(f"{path}: pin {name} has no layer, placement or orientation N")
        x0, y0, x1, y1 = (int(layer.group(i)) for i in range(2, 6))
        px, py = int(place.group(1)), int(place.group(2))
        box = [(px + x0) / scale, (py + y0) / scale, (px + x1) / scale, (py + y1) / scale]
        pins[name] = (layer.group(1), box)
    if not pins:
        raise ValueError(f"{path}: no signal pin read")
    return die_box, pins


def side_of(box, die_box):
    sides = []
    if abs(box[0] - die_box[0]) < 1e-6:
        sides.append("west")
    if abs(box[2] - die_box[2]) < 1e-6:
        sides.append("east")
    if abs(box[1] - die_box[1]) < 1e-6:
        sides.append("south")
    if abs(box[3] - die_box[3]) < 1e-6:
        sides.append("north")
    return sides[0] if len(sides) == 1 else None


# RELEASED ORDER
def released_rows(path):
    lines = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    if not lines or lines[0] != "name,direction,use,side,layer,x_um,y_um":
        raise ValueError(f"{path}: unexpected header")
    rows = {}
    for line in lines[1:]:
        name, _direction, use, side, layer, x, y = line.split(",")
        if use != "signal":
            continue
        rows[name] = (side, layer, float(x), float(y))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--order", required=True)
    args = parser.parse_args()

    try:
        die_box, layout = def_pins(args.def_file)
        released = released_rows(args.order)
    except (OSError, ValueError) as error:
        print(f"check_pin_order: cannot run: {error}")
        return 1

    faults = []
    for name in sorted(set(layout) ^ set(released)):
        where = "layout" if name in layout else "released order"
        faults.append(f"pin {name} only in the {where}")

    sequences = {}
    for name in sorted(set(layout) & set(released)):
        side, layer, x, y = released[name]
        layout_layer, box = layout[name]
        layout_side = side_of(box, die_box)
        if layout_side != side:
            faults.append(f"pin {name}: on the {layout_side or 'no single'} edge, released on the {side} edge")
            continue
        if layout_layer != layer:
            faults.append(f"pin {name}: on {layout_layer}, released on {layer}")
        along = 0 if side in ("north", "south") else 1
        centre = (box[along] + box[along + 2]) / 2
        sequences.setdefault(side, []).append((x if along == 0 else y, centre, name))

    # Each edge's pins sorted by their released places must come out in the
    # same sequence by their places in the layout.
    for side in sorted(sequences):
        by_release = [name for _old, _new, name in sorted(sequences[side])]
        by_layout = [name for _old, _new, name in sorted(sequences[side], key=lambda item: (item[1], item[0]))]
        for index, (expected, found) in enumerate(zip(by_release, by_layout)):
            if expected != found:
                faults.append(f"pin {found}: {side} edge place {index + 1} in the layout, where release has {expected}")
        positions = sorted(new for _old, new, _name in sequences[side])
        closest = min((b - a for a, b in zip(positions, positions[1:])), default=None)
        if closest is not None and closest < 0.4:
            faults.append(f"{side} edge: two pins {closest:.2f} um apart")

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    edges = ", ".join(f"{side} {len(sequences[side])}" for side in sorted(sequences))
    verdict = "PASS" if not faults else "FAIL"
    print(f"{verdict} pin order: {len(layout)} signal pins ({edges}) against {len(released)} of {args.order}, "
          f"{len(faults)} differences")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
