"""Signals through the openings of a routed layout.

Counts the routed nets of a DEF whose vertical wires on Metal2 or Metal4
cross a cut, a horizontal line from x1 to x2 at height y (um), given as
--cut NAME:X1,X2,Y, against the vertical tracks the cut has on those two
layers at the cells' pitch of 0.48 um. Clock nets (USE CLOCK) are counted
apart. Special nets (the supply grid) are left out. A net is counted once
a cut, however many of its wires cross it.

    python3 flow/report_openings.py --def final.def --cut corridor:712.9,1536.5,810.1
"""

import argparse
import re
import sys

VERTICAL_LAYERS = ("Metal2", "Metal4")
TRACK_PITCH = 0.48

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def segments(statement):
    """Yields (layer, x1, y1, x2, y2) for each wire path in a net's text."""
    for part in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
        tokens = part.split(None, 1)
        if not tokens:
            continue
        layer = tokens[0]
        rest = tokens[1] if len(tokens) > 1 else ""
        rest = rest.split("+")[0]
        previous = None
        for match in POINT.finditer(rest):
            x_text, y_text = match.group(1), match.group(2)
            if previous is None:
                if "*" in (x_text, y_text):
                    raise ValueError(f"a path starts with '*': {part.strip()[:80]}")
                point = (int(x_text), int(y_text))
            else:
                point = (previous[0] if x_text == "*" else int(x_text), previous[1] if y_text == "*" else int(y_text))
                yield layer, previous[0], previous[1], point[0], point[1]
            previous = point


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cut", action="append", required=True)
    args = parser.parse_args()

    cuts = []
    for text in args.cut:
        name, _, numbers = text.partition(":")
        values = [float(value) for value in numbers.split(",")]
        if len(values) != 3:
            sys.exit(f"openings: bad cut {text}")
        cuts.append((name, *values))

    units = None
    counts = {name: [0, 0] for name, *_ in cuts}
    nets = 0
    in_nets = False
    statement = []
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(statement)
                    statement = []
                    if "ROUTED" not in text:
                        continue
                    if units is None:
                        sys.exit("openings: no units before the nets")
                    nets += 1
                    clock = re.search(r"\+\s*USE\s+CLOCK", text) is not None
                    hit = set()
                    for layer, x1, y1, x2, y2 in segments(text):
                        if layer not in VERTICAL_LAYERS or x1 != x2 or y1 == y2:
                            continue
                        low, high = sorted((y1 / units, y2 / units))
                        x = x1 / units
                        for name, cx1, cx2, cy in cuts:
                            if cx1 < x < cx2 and low <= cy <= high:
                                hit.add(name)
                    for name in hit:
                        counts[name][1 if clock else 0] += 1
    if nets == 0:
        sys.exit(f"openings: no routed nets in {args.def_file}")

    print(f"routed nets through each opening, from {args.def_file} ({nets} routed nets)")
    print(f"{'opening':<9} {'x1 um':>8} {'x2 um':>8} {'y um':>8} {'signals':>8} {'clocks':>7} {'tracks':>7}  share")
    for name, x1, x2, y in cuts:
        tracks = int((x2 - x1) / TRACK_PITCH) * len(VERTICAL_LAYERS)
        signals, clocks = counts[name]
        print(f"{name:<9} {x1:8.1f} {x2:8.1f} {y:8.1f} {signals:8d} {clocks:7d} {tracks:7d}  "
              f"{100.0 * (signals + clocks) / tracks:4.1f}% of the tracks on {' and '.join(VERTICAL_LAYERS)}")


if __name__ == "__main__":
    main()
