#!/usr/bin/env python3
"""Put the hand-off header on a written view, in place of the writer's own first line."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--comment', required=True, help='line comment of the format')
    parser.add_argument('--text', required=True, action='append')
    parser.add_argument('view')
    options = parser.parse_args()

    try:
        with open(options.view) as stream:
            lines = stream.readlines()
    except OSError as error:
        print(f'views header: {error}', file=sys.stderr)
        sys.exit(1)
    if not lines:
        print(f'views header: {options.view} is empty', file=sys.stderr)
        sys.exit(1)

    # The writer's line names the program and its build, which changes with
    # every installation, so it would break the comparison with the
    # committed copy.
    if 'generated-by:' in lines[0]:
        lines = lines[1:]
    header = [f'{options.comment} {text}\n' for text in options.text]
    with open(options.view, 'w') as stream:
        stream.writelines(header + lines)


if __name__ == '__main__':
    main()
