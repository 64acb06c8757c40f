#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}   # the kit's output pin names


def register_of(instance):
    name = instance[1:] if instance.startswith("\\") else instance
    return name.split("$", 1)[0]


def statements(lines):
    """Yield the cell, name and first and last line of every instance."""
    number = 0
    while number < len(lines):
        found = INSTANCE.match(lines[number])
        if not found or found.group(1) in ("module", "input", "output", "wire"):
            number += 1
            continue
        last = number
        while ");" not in lines[last]:
            last += 1
        yield found.group(1), found.group(2), number, last
        number = last + 1


def tie(lines, first, last, pin, value):
    statement = "".join(lines[first:last + 1])
    pattern = re.compile(r"\." + pin + r"\s*\([^()]*\)")
    if len(pattern.findall(statement)) != 1:
        sys.exit(f"tie_pin: no single {pin} connection in\n{statement}")
    old = pattern.search(statement).group(0)
    lines[first:last + 1] = [pattern.sub(f".{pin}(1'b{value})", statement)]
    return old


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("register", help="register name, without the cell suffix after $")
    parser.add_argument("pin")
    parser.add_argument("value", choices=["0", "1"])
    parser.add_argument("output")
    parser.add_argument("--driver-input", help="tie this input of the cell that drives the pin instead")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        lines = handle.readlines()
    instances = list(statements(lines))

    # Find the register
    matches = [entry for entry in instances if register_of(entry[1]) == options.register]
    if len(matches) != 1:
        sys.exit(f"tie_pin: {len(matches)} instances of register {options.register}, expected 1")
    cell, name, first, last = matches[0]

    # Or the cell that drives its pin
    if options.driver_input:
        statement = "".join(lines[first:last + 1])
        pins = dict(CONNECTION.findall(statement))
        if options.pin not in pins:
            sys.exit(f"tie_pin: {name} has no {options.pin} connection")
        net = pins[options.pin].strip()
        drivers = []
        for entry in instances:
            text = "".join(lines[entry[2]:entry[3] + 1])
            for pin, connected in CONNECTION.findall(text):
                if pin in OUTPUT_PINS and connected.strip() == net:
                    drivers.append(entry)
        if len(drivers) != 1:
            sys.exit(f"tie_pin: net {net} has {len(drivers)} drivers, expected 1")
        cell, name, first, last = drivers[0]
        pin = options.driver_input
    else:
        pin = options.pin

    old = tie(lines, first, last, pin, options.value)
    with open(options.output, "w") as handle:
        handle.writelines(lines)
    print(f"tie_pin: {cell} {name.strip()}: {old} tied to 1'b{options.value} in {options.output}")


if __name__ == "__main__":
    main()
