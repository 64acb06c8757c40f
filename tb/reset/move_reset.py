#!/usr/bin/env python3
import sys

from drop_reset import INSTANCE, RESET_PIN, register_of


def statement_of(lines, register):
    matches = []
    for number, line in enumerate(lines):
        found = INSTANCE.match(line)
        if found and register_of(found.group(2)) == register:
            matches.append(number)
    if len(matches) != 1:
        sys.exit(f"move_reset: {len(matches)} instances of register {register}, expected 1")

    first = matches[0]
    last = first
    while ");" not in lines[last]:
        last += 1
        if last == len(lines):
            sys.exit(f"move_reset: the statement of {register} does not end")
    statement = "".join(lines[first:last + 1])
    if len(RESET_PIN.findall(statement)) != 1:
        sys.exit(f"move_reset: register {register} has no single RESET_B connection")
    return first, last, statement


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: move_reset.py NETLIST REGISTER DONOR OUTPUT")
    source, register, donor, target = sys.argv[1:]

    with open(source) as handle:
        lines = handle.readlines()

    # The donor's reset net, from the other domain
    _, _, donor_statement = statement_of(lines, donor)
    donor_pin = RESET_PIN.search(donor_statement).group(0)

    # Put it on the register
    first, last, statement = statement_of(lines, register)
    old = RESET_PIN.search(statement).group(0)
    if old == donor_pin:
        sys.exit(f"move_reset: {register} and {donor} share {old}")
    lines[first:last + 1] = [RESET_PIN.sub(lambda match: donor_pin, statement)]

    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"move_reset: {register}: {old} replaced by {donor_pin} of {donor} in {target}")


if __name__ == "__main__":
    main()
