#!/usr/bin/env python3
"""Power breakdown of a sign-off power run: by group, unit, clock gate and SRAM."""
import argparse
import collections
import json
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT", "Z"}
FLOP = re.compile(r"^sg13g2_s?dfrbp")
GATE_CELL = "sg13g2_slgcp_1"
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
REPAIR_CAUSES = [
    ("hold", re.compile(r"^hold\d")),
    ("setup", re.compile(r"^(rebuffer|split|clone|gate_clone)\d")),
    ("slew and capacitance", re.compile(r"^(load_slew|max_cap|wire)\d")),
    ("fanout", re.compile(r"^fanout\d")),
    ("port", re.compile(r"^(input|output)\d")),
]
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clock_)")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {path}: {line!r}")
            rows.append((fields[0], fields[1], *[float(value) for value in fields[2:]]))
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for line in stream:
            # The activities end where the script that applies them starts.
            if line.startswith("foreach "):
                break
            match = pattern.match(line.strip())
            if not match:
                fail(f"unparsed line in {path}: {line.strip()!r}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_netlist(path):
    """Cell instances of a flat netlist with each pin's net."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[name] = (master, pins)
    if not cells:
        fail(f"no cells in {path}")
    return cells


def unit_of(name):
    if "." in name:
        return name.split(".")[0]
    return None


def attribute_units(cells):
    """Unit of each named cell, and of each unnamed one by the registers it feeds."""
    loads = collections.defaultdict(list)
    drives = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drives[name].append(net)
            else:
                loads[net].append(name)
    units = {}
    for name in cells:
        unit = unit_of(name)
        if unit:
            units[name] = unit
    # Walk forward from each unnamed cell to the first named cells.
    memo = {}

    def forward(name, depth):
        if name in units:
            return units[name]
        if name in memo:
            return memo[name]
        if depth > 40:
            return None
        memo[name] = None
        votes = collections.Counter()
        for net in drives.get(name, []):
            for load in loads.get(net, []):
                unit = forward(load, depth + 1)
                if unit:
                    votes[unit] += 1
        memo[name] = votes.most_common(1)[0][0] if votes else None
        return memo[name]

    sys.setrecursionlimit(100000)
    for name in cells:
        if name not in units:
            unit = forward(name, 0)
            units[name] = unit if unit else "top"
    return units


def read_idle_energy(paths):
    """Rise energy (pJ) of each clock pin with the memory enable low: write enable alone, read enable alone."""
    energies = {}
    for path in paths:
        text = open(path).read()
        cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
        if not cell:
            fail(f"no cell in {path}")
        pins = {}
        for pin in re.finditer(r"pin\s*\(\s*(\w+_CLK)\s*\)\s*\{", text):
            body = text[pin.end():pin.end() + 20000]
            found = {}
            for power in re.finditer(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([0-9.]+)\s*\)', body):
                condition = power.group(1).replace(" ", "")
                found[condition] = float(power.group(2))
            prefix = pin.group(1)[:-len("CLK")]
            wen = found.get(f"!{prefix}MEN&{prefix}WEN&!{prefix}REN")
            ren = found.get(f"!{prefix}MEN&!{prefix}WEN&{prefix}REN")
            if wen is None or ren is None:
                fail(f"no idle energies for {pin.group(1)} in {path}")
            pins[pin.group(1)] = (wen, ren)
        if len(pins) != 4:
            fail(f"{len(pins)} clock pins in {path}, 4 expected")
        energies[cell.group(1)] = pins
    return energies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder with power and activity")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--period", type=float, default=8.333)
    parser.add_argument("--json", help="write the tables here too")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report["figures"]
    instances = read_instances(f"{args.run}/power/instances.tsv")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    cells = read_netlist(args.netlist)
    units = attribute_units(cells)
    workload_cycles = figures["workload_ns"] / args.period
    clock_rate = 2.0 / (args.period * 1e-9)
    result = {"figures": {k: figures[k] for k in figures if k.endswith("_mw") or k.startswith("workload")}}

    print(f"workload {figures['workload_ns']:.0f} ns, {workload_cycles:.0f} core cycles, total {figures['power_mw']:.2f} mW")
    print("\nGROUPS (mW)")
    for group in ("clock", "sequential", "combinational", "macro", "internal", "switching", "leakage"):
        print(f"  {group:14s} {figures[group + '_power_mw']:8.2f}")

    # BY UNIT AND KIND
    by_unit = collections.defaultdict(lambda: collections.Counter())
    counts = collections.defaultdict(lambda: collections.Counter())
    repair = collections.Counter()
    repair_power = collections.Counter()
    ties = collections.Counter()
    missing = 0
    for name, cell, internal, switching, leakage, total in instances:
        if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap") or cell.startswith("sg13g2_antenna"):
            continue
        if CLOCK_TREE.match(name) or (cell == GATE_CELL and name.startswith("clock")):
            kind, unit = "clock tree", "clock tree"
        elif cell.startswith("RM_IHPSG13"):
            kind, unit = "macro", unit_of(name) or name
        elif FLOP.match(cell):
            kind, unit = "register", units.get(name, unit_of(name) or "top")
        elif cell == GATE_CELL:
            kind, unit = "clock gate", units.get(name, "top")
        elif TIE.match(cell):
            kind, unit = "tie", units.get(name, "top")
            ties[unit_of(name) or "logic"] += 1
        else:
            cause = next((label for label, pattern in REPAIR_CAUSES if pattern.match(name)), None)
            if cause:
                repair[cause] += 1
                repair_power[cause] += total
                kind = "repair"
            else:
                kind = "logic"
            if name not in units:
                missing += 1
            unit = units.get(name, "top")
        by_unit[unit][kind] += total
        counts[unit][kind] += 1
    if missing > len(instances) // 50:
        fail(f"{missing} cells of the power report are not in the netlist")

    group_units = collections.defaultdict(lambda: collections.Counter())
    for unit, kinds in by_unit.items():
        key = re.sub(r"\d+$", "N", unit) if re.match(r"^(cap_buf|fft_bank)\d$", unit) else unit
        for kind, value in kinds.items():
            group_units[key][kind] += value
    kinds = ["register", "clock gate", "logic", "repair", "tie", "macro", "clock tree"]
    print("\nUNITS (mW; logic by the registers it feeds)")
    print("  " + f"{'unit':18s}" + "".join(f"{k:>12s}" for k in kinds) + f"{'total':>10s}")
    rows = sorted(group_units.items(), key=lambda item: -sum(item[1].values()))
    for unit, values in rows:
        print("  " + f"{unit:18s}" + "".join(f"{values[k] * 1e3:12.3f}" for k in kinds) + f"{sum(values.values()) * 1e3:10.3f}")
    result["units"] = {unit: {k: values[k] * 1e3 for k in kinds} for unit, values in rows}

    # REGISTERS AND CLOCK GATES
    print("\nREGISTERS BY UNIT: free clock or behind a gate, and data activity")
    registers = collections.defaultdict(lambda: {"free": 0, "gated": 0, "quiet_free": 0, "power_quiet_free": 0.0})
    power_of = {name: total for name, cell, _, _, _, total in instances}
    for name, (master, pins) in cells.items():
        if not FLOP.match(master):
            continue
        unit = units.get(name, "top")
        clock = activity.get(f"{name}.CLK")
        data = activity.get(f"{name}.Q")
        if clock is None or data is None:
            fail(f"no activity for {name}")
        entry = registers[unit]
        if clock[0] >= 0.99 * clock_rate or clock[0] >= 0.99 * clock_rate / 2:
            entry["free"] += 1
            # A register whose output changes on under one edge in ten is
            # a gating candidate.
            if data[0] < 0.1 * clock[0]:
                entry["quiet_free"] += 1
                entry["power_quiet_free"] += power_of.get(name, 0.0)
        else:
            entry["gated"] += 1
    print(f"  {'unit':18s}{'free':>8s}{'gated':>8s}{'quiet':>8s}{'quiet mW':>10s}")
    for unit, entry in sorted(registers.items(), key=lambda item: -item[1]["power_quiet_free"]):
        print(f"  {unit:18s}{entry['free']:8d}{entry['gated']:8d}{entry['quiet_free']:8d}{entry['power_quiet_free'] * 1e3:10.3f}")
    result["registers"] = registers

    print("\nCLOCK GATES: registers behind each and enable duty in the workload")
    # A gate's clock reaches its registers through the tree's buffers.
    net_loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                net_loads[net].append((name, pin))
    gate_loads = collections.Counter()
    for name, (master, pins) in cells.items():
        if master != GATE_CELL:
            continue
        nets = [pins.get("GCLK")]
        while nets:
            net = nets.pop()
            for load, pin in net_loads.get(net, []):
                load_master, load_pins = cells[load]
                if FLOP.match(load_master) and pin == "CLK":
                    gate_loads[name] += 1
                elif load_master.startswith("sg13g2_buf") or load_master.startswith("sg13g2_inv"):
                    nets.append(load_pins.get("X") or load_pins.get("Y"))
    gates = []
    for name, (master, pins) in sorted(cells.items()):
        if master != GATE_CELL or name.startswith("clock"):
            continue
        enable = activity.get(f"{name}.GATE")
        if enable is None:
            fail(f"no activity for {name}.GATE")
        gates.append((name, gate_loads[name], enable[1]))
    for name, loads, duty in gates:
        print(f"  {name:60s}{loads:6d}{duty:9.4f}")
    result["gates"] = gates

    # SRAMS
    print("\nSRAMS: enable duties in the workload and clock energy with the read enable high while idle")
    srams = []
    for name, (master, pins) in sorted(cells.items()):
        if not master.startswith("RM_IHPSG13"):
            continue
        row = {"name": name, "master": master}
        for port in ("A", "B", "A_BIST", "B_BIST"):
            for signal in ("MEN", "WEN", "REN"):
                value = activity.get(f"{name}.{port}_{signal}")
                if value is None:
                    fail(f"no activity for {name}.{port}_{signal}")
                row[f"{port}_{signal}"] = value[1]
        srams.append(row)
        print(f"  {name:22s}" + " ".join(f"{k}={row[k]:.3f}" for k in row if k not in ("name", "master")))
    result["srams"] = srams

    # Energy of each clock rise with the memory enable low, by the state of
    # the write and read enables, from the macros' Liberty.
    idle_energy = read_idle_energy([f"{args.run}/power/macro0.lib", f"{args.run}/power/macro1.lib"])
    print("\nSRAM CLOCK RISES WITH THE MEMORY ENABLE LOW (estimate: a write enable above the memory enable's duty is taken as idle)")
    print(f"  {'macro':22s}{'port':>8s}{'idle':>8s}{'idle WEN':>10s}{'idle REN':>10s}{'pJ WEN':>8s}{'pJ REN':>8s}{'uW':>8s}")
    total_waste = 0.0
    for row in srams:
        energies = idle_energy[row["master"]]
        for port in ("A", "B", "A_BIST", "B_BIST"):
            men, wen, ren = row[f"{port}_MEN"], row[f"{port}_WEN"], row[f"{port}_REN"]
            idle = 1.0 - men
            idle_wen = min(idle, max(0.0, wen - men))
            idle_ren = min(idle - idle_wen, ren)
            clock = port.replace("_BIST", "_BIST") + "_CLK"
            e_wen, e_ren = energies[clock]
            waste = (idle_wen * e_wen + idle_ren * e_ren) * 1e-12 * clock_rate / 2.0
            total_waste += waste
            row[f"{port}_idle_uw"] = waste * 1e6
            print(f"  {row['name']:22s}{port:>8s}{idle:8.3f}{idle_wen:10.3f}{idle_ren:10.3f}{e_wen:8.3f}{e_ren:8.3f}{waste * 1e6:8.1f}")
    print(f"  total {total_waste * 1e3:.3f} mW")
    result["sram_idle_mw"] = total_waste * 1e3

    print("\nREPAIR BUFFERS BY CAUSE (count, mW)")
    for cause, count in repair.most_common():
        print(f"  {cause:22s}{count:7d}{repair_power[cause] * 1e3:9.3f}")
    print("\nTIE CELLS BY UNIT")
    for unit, count in ties.most_common():
        print(f"  {unit:22s}{count:7d}")
    result["repair"] = {cause: [count, repair_power[cause] * 1e3] for cause, count in repair.items()}
    result["ties"] = dict(ties)
    if args.json:
        json.dump(result, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
