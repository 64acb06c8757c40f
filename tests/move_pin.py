#!/usr/bin/env python3
"""Write a copy of a DEF with one pin moved, the bad case of the pin check.

Usage: move_pin.py DEF PIN DX_UM DY_UM OUT
Every placement of the pin's ports moves by DX_UM and DY_UM. The script
stops unless it moved exactly the ports of that pin.
"""

import re
import sys


def main():
    if len(sys.argv) != 6:
        print(__doc__.strip().splitlines()[2])
        return 2
    source, pin, dx, dy, out = sys.argv[1:]
    text = open(source).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.S | re.M)
    if not units or not section:
        print(f"move_pin: {source} has no units or no PINS section")
        return 1
    scale = int(units.group(1))
    step_x, step_y = round(float(dx) * scale), round(float(dy) * scale)
    entries = re.split(r"(?=\n\s*- )", section.group(0))
    moved = 0
    for index, entry in enumerate(entries):
        if entry.split()[:2] != ["-", pin]:
            continue

        def shift(match):
            return f"{match.group(1)} ( {int(match.group(2)) + step_x} {int(match.group(3)) + step_y} )"

        entries[index], count = re.subn(r"(\+ (?:PLACED|FIXED|COVER)) \( (-?\d+) (-?\d+) \)", shift, entry)
        moved += count
    if moved == 0:
        print(f"move_pin: no placed port of pin {pin} in {source}")
        return 1
    open(out, "w").write(text[: section.start()] + "".join(entries) + text[section.end():])
    print(f"move_pin: {moved} ports of {pin} moved by ({dx}, {dy}) um into {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
