#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
RESET_PIN = re.compile(r"\.RESET_B\s*\([^()]*\)")


def register_of(instance):
    name = instance[1:] if instance.startswith("\\") else instance
    return name.split("$", 1)[0]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_reset.py NETLIST REGISTER OUTPUT")
    source, register, target = sys.argv[1:]

    with open(source) as handle:
        lines = handle.readlines()

    # Find the register's instance and the lines of its statement
    matches = []
    for number, line in enumerate(lines):
        found = INSTANCE.match(line)
        if found and register_of(found.group(2)) == register:
            matches.append(number)
    if len(matches) != 1:
        sys.exit(f"drop_reset: {len(matches)} instances of register {register} in {source}, expected 1")

    first = matches[0]
    last = first
    while ");" not in lines[last]:
        last += 1
        if last == len(lines):
            sys.exit(f"drop_reset: the statement of {register} does not end")

    # Tie the pin high
    statement = "".join(lines[first:last + 1])
    if len(RESET_PIN.findall(statement)) != 1:
        sys.exit(f"drop_reset: register {register} has no single RESET_B connection")
    old = RESET_PIN.search(statement).group(0)
    lines[first:last + 1] = [RESET_PIN.sub(".RESET_B(1'b1)", statement)]

    with open(target, "w") as handle:
        handle.writelines(lines)
    cell = INSTANCE.match(lines[first]).group(1)
    print(f"drop_reset: {cell} {register}: {old} tied to 1'b1 in {target}")


if __name__ == "__main__":
    main()
