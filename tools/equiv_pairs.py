#!/usr/bin/env python3
"""Hold an eqcheck proof with paired registers to pairs by name.

Where no name pairs a register, eqcheck pairs it by behaviour and lists the
pair under registers.renamed in report.json, and the proof may still pass:
a flop that the reference names wrongly would then go unseen. This exits 1
unless every register of the reference kept its name and every register of
the netlist without a partner is a clock gate that the job opened
(clock_gates: as_enables).
"""

import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: equiv_pairs.py REPORT_JSON")
    with open(sys.argv[1]) as stream:
        report = json.load(stream)
    registers = report["registers"]
    renamed = registers["renamed_count"]
    golden_alone, netlist_alone = registers["unpaired"]
    opened = report.get("opened_count", [0, 0])[1]
    print(f"equiv pairs: {registers['paired'] - renamed} registers paired by name, {renamed} by behaviour; "
          f"without partner {golden_alone} of the reference, {netlist_alone} of the netlist "
          f"({opened} clock gates opened)")
    for golden, netlist in registers["renamed"][:8]:
        print(f"  paired by behaviour: reference {golden}, netlist {netlist}")
    if renamed or golden_alone or netlist_alone != opened:
        print("equiv pairs: the proof does not rest on the names alone")
        sys.exit(1)


if __name__ == "__main__":
    main()
