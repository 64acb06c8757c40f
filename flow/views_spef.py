#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file by one factor, for a corner's RC."""

import argparse
import sys


def fail(message):
    print(f'views spef: {message}', file=sys.stderr)
    sys.exit(1)


def scaled(text, factor, where):
    try:
        return f'{float(text) * factor:.6g}'
    except ValueError:
        fail(f'unreadable capacitance {text!r} at {where}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--factor', required=True, type=float)
    parser.add_argument('source')
    parser.add_argument('output')
    options = parser.parse_args()
    if not 0.5 < options.factor < 2.0:
        fail(f'factor {options.factor} is out of range')

    nets = 0
    capacitors = 0
    section = None
    try:
        source = open(options.source)
    except OSError as error:
        fail(str(error))
    with source, open(options.output, 'w') as output:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if line.startswith('*C_UNIT') and fields[1:] != ['1', 'PF']:
                fail(f'capacitance unit {" ".join(fields[1:])} is not 1 PF')
            if line.startswith('*D_NET'):
                if len(fields) != 3:
                    fail(f'unreadable net at line {number}')
                line = f'{fields[0]} {fields[1]} {scaled(fields[2], options.factor, number)}\n'
                nets += 1
            elif line.startswith('*'):
                section = fields[0] if fields else None
            elif section == '*CAP' and fields:
                if len(fields) not in (3, 4):
                    fail(f'unreadable capacitor at line {number}')
                line = ' '.join(fields[:-1] + [scaled(fields[-1], options.factor, number)]) + '\n'
                capacitors += 1
            output.write(line)
    if nets == 0 or capacitors == 0:
        fail(f'{options.source} holds {nets} nets and {capacitors} capacitors')
    print(f'views: {options.output}: {nets} nets, {capacitors} capacitors scaled by {options.factor}')


if __name__ == '__main__':
    main()
