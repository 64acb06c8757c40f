#!/usr/bin/env python3
"""Enable duty of each clock gate in a workload run against its estimate."""
import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, help="activity of a sign-off power run")
    parser.add_argument("--table", required=True, help="gate, estimate, basis")
    args = parser.parse_args()

    duty = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\.GATE\)" \{(\S+) (\S+)\}$')
    with open(args.activity) as stream:
        for line in stream:
            match = pattern.match(line.strip())
            if match:
                duty[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(3))
    if not duty:
        print(f"gate_duty: no gate enables in {args.activity}")
        sys.exit(1)

    faults = 0
    rows = list(csv.DictReader(open(args.table)))
    if not rows:
        print(f"gate_duty: no rows in {args.table}")
        sys.exit(1)
    print(f"{'gate':48s}{'duty':>9s}{'estimate':>10s}")
    for row in rows:
        gate = row["gate"]
        estimate = float(row["estimate"])
        if gate not in duty:
            print(f"FAIL {gate}: no enable activity in the run")
            faults += 1
            continue
        verdict = "ok  " if duty[gate] <= estimate else "FAIL"
        faults += verdict == "FAIL"
        print(f"{verdict} {gate:43s}{duty[gate]:9.4f}{estimate:10.3f}")
    print(f"gate duty: {len(rows)} gates, {faults} above their estimate or missing")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
