#!/usr/bin/env python3
"""Join the functional and test-mode timing models of one corner into the hand-off Liberty."""

import argparse
import re
import sys

SCAN_PORT = re.compile(r'^scan_(in|out)\[\d+\]$')
SCAN_CLOCK = re.compile(r'^scan_clk\d+$')
TEMPLATE = re.compile(r'\((template_\d+)\)')


def fail(message):
    print(f'views liberty: {message}', file=sys.stderr)
    sys.exit(1)


# GROUP TREE
# Every group of a Liberty file with its name, argument and the offsets of
# its head, opening and closing brace. Strings and comments are skipped.
def parse_groups(text):
    root = {'name': '', 'argument': '', 'start': 0, 'open': -1, 'close': len(text), 'children': []}
    stack = [root]
    statement = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == '"':
            end = index + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == '\\' else 1
            index = end + 1
            continue
        if text.startswith('/*', index):
            end = text.find('*/', index + 2)
            if end < 0:
                fail('unterminated comment')
            index = end + 2
            statement = index
            continue
        if char == '{':
            head = text[statement:index]
            start = statement + len(head) - len(head.lstrip())
            match = re.match(r'\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*"?([^")]*)"?\s*\)\s*$', head)
            if not match:
                fail(f'unreadable group head {head.strip()!r}')
            group = {'name': match[1], 'argument': match[2], 'start': start, 'open': index,
                     'close': -1, 'children': []}
            stack[-1]['children'].append(group)
            stack.append(group)
            statement = index + 1
        elif char == '}':
            if len(stack) == 1:
                fail('unbalanced closing brace')
            stack.pop()['close'] = index
            statement = index + 1
        elif char == ';':
            statement = index + 1
        index += 1
    if len(stack) != 1:
        fail('unbalanced opening brace')
    return root


def find(group, name):
    found = []
    for child in group['children']:
        if child['name'] == name:
            found.append(child)
        found.extend(find(child, name))
    return found


def only(groups, what):
    if len(groups) != 1:
        fail(f'{len(groups)} groups of {what}, expected one')
    return groups[0]


def text_of(text, group):
    return text[group['start']:group['close'] + 1]


def indent_of(text, group):
    line_start = text.rfind('\n', 0, group['start']) + 1
    return text[line_start:group['start']]


def related_pins(text, group):
    return re.findall(r'related_pin\s*:\s*"([^"]+)"', text_of(text, group))


def load(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(str(error))
    tree = parse_groups(text)
    library = only(tree['children'], f'library in {path}')
    cell = only(find(library, 'cell'), f'cell in {path}')
    pins = {pin['argument']: pin for pin in find(cell, 'pin')}
    if not pins:
        fail(f'{path} has no pins')
    return text, library, cell, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--func', required=True)
    parser.add_argument('--shift', required=True)
    parser.add_argument('--capture', required=True)
    parser.add_argument('--leakage', required=True, help='file with the total leakage in W')
    parser.add_argument('--area', required=True, type=float, help='the abstract\'s footprint in um2')
    parser.add_argument('--title', required=True)
    parser.add_argument('--output', required=True)
    options = parser.parse_args()

    base, library, cell, pins = load(options.func)
    parts = {mode: load(getattr(options, mode)) for mode in ('shift', 'capture')}
    try:
        leakage_watts = float(open(options.leakage).read().strip())
    except (OSError, ValueError) as error:
        fail(f'leakage: {error}')
    if leakage_watts <= 0.0:
        fail(f'leakage {leakage_watts} W is not positive')

    units = re.search(r'leakage_power_unit\s*:\s*1pW\s*;', base)
    if not units:
        fail('the functional model does not give leakage in pW')

    edits = []

    # TEMPLATES
    # Each test mode's tables keep their own templates under the mode's prefix.
    first_cell = base.rfind('\n', 0, cell['start']) + 1
    for mode, (text, part_library, _, _) in parts.items():
        templates = [group for group in part_library['children'] if group['name'] == 'lu_table_template']
        if not templates:
            fail(f'the {mode} model has no table templates')
        block = ''.join('  ' + TEMPLATE.sub(rf'({mode}_\1)', text_of(text, group)) + '\n' for group in templates)
        edits.append((first_cell, first_cell, block))

    # AREA AND LEAKAGE
    # The chip places the block by its footprint, not by the area of its cells.
    area = re.compile(r'area\s*:\s*[0-9.eE+-]+\s*;').search(base, cell['open'], cell['close'])
    if not area:
        fail('the functional model has no cell area')
    if options.area <= 0.0:
        fail(f'footprint {options.area} um2 is not positive')
    edits.append((area.start(), area.end(),
                  f'area : {options.area:.3f};\n    cell_leakage_power : {leakage_watts * 1e12:.1f};'))

    # SCAN ARCS
    # In functional mode the scan ports only reach scan inputs that scan_en
    # deselects, so their functional arcs are dropped. The scan ports and
    # clocks take the shift model's arcs, every other port the capture
    # model's arcs against the scan clocks.
    added = {}
    for name, pin in pins.items():
        if SCAN_PORT.match(name):
            for timing in [child for child in pin['children'] if child['name'] == 'timing']:
                line_start = base.rfind('\n', 0, timing['start'])
                edits.append((line_start, timing['close'] + 1, ''))
        mode = 'shift' if SCAN_PORT.match(name) or SCAN_CLOCK.match(name) else 'capture'
        text, _, _, part_pins = parts[mode]
        if name not in part_pins:
            fail(f'the {mode} model lacks pin {name}')
        timings = [child for child in part_pins[name]['children'] if child['name'] == 'timing']
        insert = ''
        for timing in timings:
            related = related_pins(text, timing)
            if related and not all(SCAN_CLOCK.match(other) for other in related):
                fail(f'{mode} arc of {name} is related to {related}')
            insert += '\n' + indent_of(text, timing) + TEMPLATE.sub(rf'({mode}_\1)', text_of(text, timing))
            added[name] = added.get(name, 0) + 1
        if SCAN_CLOCK.match(name):
            direction = re.compile(r'direction\s*:\s*input\s*;').search(base, pin['open'], pin['close'])
            if not direction:
                fail(f'scan clock {name} is no input in the functional model')
            if not re.search(r'clock\s*:\s*true', base[pin['open']:pin['close']]):
                edits.append((direction.end(), direction.end(), '\n' + indent_of(base, pin) + '  clock : true;'))
        if insert:
            line_start = base.rfind('\n', 0, pin['close'])
            edits.append((line_start, line_start, insert))

    # Every scan port and clock must have come out with arcs.
    for name in pins:
        if (SCAN_PORT.match(name) or SCAN_CLOCK.match(name)) and not added.get(name):
            fail(f'{name} has no test-mode arc')
    clock_trees = [name for name in pins if SCAN_CLOCK.match(name)
                   and 'max_clock_tree_path' in text_of(parts['shift'][0], parts['shift'][3][name])]
    if len(clock_trees) != len([name for name in pins if SCAN_CLOCK.match(name)]) or not clock_trees:
        fail('a scan clock has no clock tree path in the shift model')

    # HEADER
    # The first comment of the written model is replaced by the project's
    # own, which says how the file is made and how its arcs are laid out.
    header = ('/* ' + options.title + '\n'
              '   Generated by make handoff from the routed database. Do not edit.\n'
              '   Arcs against clk_core and clk_cfg come from the functional constraints,\n'
              '   arcs against scan_clk0 to scan_clk3 from the shift constraints (scan ports\n'
              '   and scan clocks) and the capture constraints (every other port). Every arc\n'
              '   is referenced to the block\'s clock ports and includes its insertion delay.\n'
              '   Where an arc comes twice, the group with an sdf_cond holds the early times. */\n')
    comments = list(re.finditer(r'[ \t]*/\*.*?\*/[ \t]*\n?', base[:cell['start']], re.S))
    for comment in comments:
        edits.append((comment.start(), comment.end(), ''))
    edits.append((0, 0, header))

    result = base
    for start, end, insert in sorted(edits, key=lambda edit: (edit[0], edit[1]), reverse=True):
        result = result[:start] + insert + result[end:]

    # The joined text must parse again, with one pin of each name.
    tree = parse_groups(result)
    joined = only(find(only(tree['children'], 'library'), 'cell'), 'cell')
    if sorted(pin['argument'] for pin in find(joined, 'pin')) != sorted(pins):
        fail('the joined model lost or doubled a pin')
    with open(options.output, 'w') as stream:
        stream.write(result)
    counts = ', '.join(f'{mode} {sum(1 for name in added if (mode == "shift") == bool(SCAN_PORT.match(name) or SCAN_CLOCK.match(name)))} pins'
                       for mode in ('shift', 'capture'))
    print(f'views: {options.output}: test-mode arcs added on {counts}, leakage {leakage_watts * 1e3:.4f} mW')


if __name__ == '__main__':
    main()
