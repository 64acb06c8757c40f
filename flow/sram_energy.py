#!/usr/bin/env python3
"""SRAM clock energy of a sign-off power run, by joint enable states against pin-independent states."""
import argparse
import re
import sys

PORTS = ("A", "B", "A_BIST", "B_BIST")


def fail(message):
    print(f"sram_energy: {message}", file=sys.stderr)
    sys.exit(1)


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for line in stream:
            if line.startswith("foreach "):
                break
            match = pattern.match(line.strip())
            if not match:
                fail(f"unparsed line in {path}: {line.strip()!r}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_clock_energy(path):
    """Rise energy (pJ) of each clock pin for each state of its three enables."""
    text = open(path).read()
    cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
    if not cell:
        fail(f"no cell in {path}")
    pins = {}
    for pin in re.finditer(r"pin\s*\(\s*(\w+_CLK)\s*\)\s*\{", text):
        depth = 1
        end = pin.end()
        while depth > 0 and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[pin.end():end]
        prefix = pin.group(1)[:-len("CLK")]
        states = {}
        for power in re.finditer(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([0-9.]+)\s*\)', body):
            literals = power.group(1).replace(" ", "").split("&")
            state = {}
            for literal in literals:
                name = literal.lstrip("!")
                if not name.startswith(prefix) or name[len(prefix):] not in ("MEN", "WEN", "REN"):
                    fail(f"unexpected condition {power.group(1)} on {pin.group(1)} in {path}")
                state[name[len(prefix):]] = not literal.startswith("!")
            if set(state) != {"MEN", "WEN", "REN"}:
                fail(f"condition {power.group(1)} on {pin.group(1)} in {path} does not name all three enables")
            states[(state["MEN"], state["WEN"], state["REN"])] = float(power.group(2))
        if len(states) != 8:
            fail(f"{len(states)} enable states on {pin.group(1)} in {path}, 8 expected")
        pins[pin.group(1)] = states
    if len(pins) != 4:
        fail(f"{len(pins)} clock pins in {path}, 4 expected")
    return cell.group(1), pins


def independent(states, men, wen, ren):
    """Energy per clock rise as a pin-by-pin model weighs the states."""
    total = 0.0
    for (m, w, r), energy in states.items():
        p = (men if m else 1 - men) * (wen if w else 1 - wen) * (ren if r else 1 - ren)
        total += p * energy
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off power run to correct")
    parser.add_argument("--enables", choices=("released", "gated"), required=True,
                        help="released: REN is the inverse of the write enable; gated: REN only with MEN and no write")
    parser.add_argument("--states-run", required=True,
                        help="power run of a gated layout on the same workload, whose MEN and REN duties give the reads and writes")
    parser.add_argument("--period", type=float, default=8.333)
    parser.add_argument("--limit", type=float, help="fail above this corrected total (mW)")
    args = parser.parse_args()

    import json
    figures = json.load(open(f"{args.run}/report.json"))["figures"]
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    states_activity = read_activity(f"{args.states_run}/activity/activity.tcl")
    energies = dict(read_clock_energy(f"{args.run}/power/macro{index}.lib") for index in (0, 1))
    rate = 1.0 / (args.period * 1e-9)

    macros = {}
    with open(f"{args.run}/power/instances.tsv") as stream:
        stream.readline()
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[1] in energies:
                macros[fields[0]] = fields[1]
    if len(macros) != 10:
        fail(f"{len(macros)} macros in {args.run}/power/instances.tsv, 10 expected")

    total_independent = 0.0
    total_joint = 0.0
    print(f"{'macro':22s}{'port':>8s}{'MEN':>7s}{'write':>7s}{'read':>7s}{'pin model pJ':>14s}{'joint pJ':>10s}")
    for name, master in sorted(macros.items()):
        for port in PORTS:
            pins = [f"{name}.{port}_{signal}" for signal in ("MEN", "WEN", "REN")]
            missing = [pin for pin in pins if pin not in activity or pin not in states_activity]
            if missing:
                fail(f"no activity for {missing}")
            men, wen, ren = (activity[pin][1] for pin in pins)
            gated_men, gated_wen, gated_read = (states_activity[pin][1] for pin in pins)
            if abs(men - gated_men) > 0.01:
                fail(f"{name} {port}: memory enable duty {men:.4f} against {gated_men:.4f}, not the same workload")
            if gated_read > gated_men + 0.001:
                fail(f"{name} {port}: the states run's read enable is not gated by MEN")
            states = energies[master][f"{port}_CLK"]
            # An enabled cycle either reads or writes, so the writes are the
            # enabled cycles less the reads of the gated run.
            read = gated_read
            write = max(0.0, gated_men - gated_read)
            idle_write = max(0.0, wen - write)
            if args.enables == "gated":
                idle_read = 0.0
            else:
                # The released enables: REN is the inverse of WEN.
                idle_read = max(0.0, 1.0 - men - idle_write)
            joint = (write * states[(True, True, False)] + read * states[(True, False, True)]
                     + idle_write * states[(False, True, False)] + idle_read * states[(False, False, True)])
            model = independent(states, men, wen, ren)
            total_independent += model
            total_joint += joint
            print(f"{name:22s}{port:>8s}{men:7.3f}{write:7.3f}{read:7.3f}{model:14.3f}{joint:10.3f}")
    independent_mw = total_independent * 1e-12 * rate * 1e3
    joint_mw = total_joint * 1e-12 * rate * 1e3
    corrected = figures["power_mw"] - independent_mw + joint_mw
    print(f"clock pins of the macros: {independent_mw:.3f} mW as the run weighs the states, {joint_mw:.3f} mW by joint states")
    print(f"power: {figures['power_mw']:.3f} mW in the run, {corrected:.3f} mW with the macros' clock pins by joint states")
    if args.limit is not None:
        verdict = "PASS" if corrected <= args.limit else "FAIL"
        print(f"{verdict} corrected power {corrected:.3f} mW, limit {args.limit:.1f} mW")
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
