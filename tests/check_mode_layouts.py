#!/usr/bin/env python3
"""Check that each sign-off configuration times its test modes on its own layout's port groups.

constraints/test_ports.sdc takes the scan group of every port from
LAYOUT_DIR/scan_groups.sdc, and falls back to release 1.0's layout folder
when LAYOUT_DIR is unset. Every mode whose constraints read that file must
set LAYOUT_DIR to the folder of the configuration's own final DEF, where
that level's scan stage (or, for the ECO level, its copy of the start
database's groups) left the file. Every configuration must have at least
one such mode. Exit 0 when all hold, 1 on any fault, 2 when a file cannot
be read.
"""

import argparse
import os
import re
import sys
import tomllib

GROUP_READER = "constraints/test_ports.sdc"


def sources(path, seen=None):
    """The constraint files that path sources, itself included, followed by name. A path built
    from a variable (the groups file itself) is what this check judges, and is not followed."""
    seen = set() if seen is None else seen
    if path in seen:
        return seen
    seen.add(path)
    with open(path) as stream:
        for match in re.finditer(r"^\s*source\s+(\S+)", stream.read(), re.M):
            if "$" in match.group(1):
                continue
            if os.path.isfile(match.group(1)):
                sources(match.group(1), seen)
            else:
                raise FileNotFoundError(f"{path} sources {match.group(1)}, which is missing")
    return seen


def check(path):
    """Lines of OK and FAIL for one configuration, and the count of faults."""
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    lines, faults = [], 0
    definition = config.get("files", {}).get("def")
    if not definition:
        return [f"FAIL {path}: no files.def, so its layout folder is unknown"], 1
    own = os.path.normpath(os.path.dirname(definition))
    grouped = 0
    for mode in config.get("mode", []):
        files = set()
        for sdc in mode.get("sdc", []):
            files |= sources(sdc)
        if GROUP_READER not in files:
            continue
        grouped += 1
        layout = mode.get("vars", {}).get("LAYOUT_DIR")
        if layout is None:
            lines.append(f"FAIL {path}: mode {mode['name']} leaves LAYOUT_DIR unset, so it reads release 1.0's port groups, not {own}'s")
            faults += 1
        elif os.path.normpath(layout) != own:
            lines.append(f"FAIL {path}: mode {mode['name']} reads the port groups in {layout}, not in {own}, where its final DEF is")
            faults += 1
        else:
            lines.append(f"OK   {path}: mode {mode['name']} reads {own}/scan_groups.sdc")
    if grouped == 0:
        lines.append(f"FAIL {path}: no mode reads {GROUP_READER}")
        faults += 1
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("configs", nargs="+", help="sign-off configurations, read from the project's root")
    args = parser.parse_args()
    faults = 0
    for path in args.configs:
        try:
            lines, found = check(path)
        except (OSError, tomllib.TOMLDecodeError) as error:
            print(f"ERROR {path}: {error}")
            return 2
        print("\n".join(lines))
        faults += found
    print(f"{'FAIL' if faults else 'OK  '} mode layouts: {len(args.configs)} configurations, {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
