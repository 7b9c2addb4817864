#!/usr/bin/env python3
# Clock gates as load enables, for the formal runs

import argparse
import re
import sys
from pathlib import Path


def matching_paren(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == '(':
            depth += 1
        elif text[position] == ')':
            depth -= 1
            if depth == 0:
                return position
    raise ValueError('unbalanced parentheses')


def connections(body):
    pins = {}
    position = 0
    while True:
        match = re.compile(r'\.(\w+)\s*\(').search(body, position)
        if not match:
            return pins
        close = matching_paren(body, match.end() - 1)
        pins[match.group(1)] = body[match.end():close].strip()
        position = close + 1


def ungate(text, gate_module, path):
    instance = re.compile(r'\b' + re.escape(gate_module) + r'\s+(\w+)\s*\(')
    gated = {}
    while True:
        match = instance.search(text)
        if not match:
            break
        close = matching_paren(text, match.end() - 1)
        end = text.index(';', close) + 1
        pins = connections(text[match.end() - 1:close + 1])
        if set(pins) != {'clk', 'enable', 'test_enable', 'gated_clk'}:
            sys.exit(f'{path}: gate {match.group(1)} has pins {sorted(pins)}')
        clock = pins['gated_clk']
        enable = f'{clock}_enable'
        if re.search(r'\b' + enable + r'\b', text):
            sys.exit(f'{path}: name {enable} is taken')
        gated[clock] = pins['clk']
        indent = text[text.rfind('\n', 0, match.start()) + 1:match.start()]
        replacement = (f'logic {enable};\n'
                       f'{indent}assign {enable} = ({pins["enable"]}) | ({pins["test_enable"]});')
        text = text[:match.start()] + replacement + text[end:]

    # The kit's gate samples its enable while the clock is low, so a register on the gate's own
    # clock under the enable loads at the same edges.
    for clock, source in gated.items():
        edge = re.compile(r'@\(\s*posedge\s+' + re.escape(clock) + r'\s*\)')
        text, count = edge.subn(f'@(posedge {source}) if ({clock}_enable)', text)
        if count == 0:
            sys.exit(f'{path}: gated clock {clock} clocks no register')

    for match in re.finditer(r'posedge\s+(\w+)', text):
        if match.group(1) not in ('clk', 'mesh_clk'):
            sys.exit(f'{path}: register on {match.group(1)} is left gated')
    return text, len(gated)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gate-module', default='pfe_clock_gate')
    parser.add_argument('--out', required=True)
    parser.add_argument('sources', nargs='+')
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    total = 0
    for source in args.sources:
        path = Path(source)
        text, count = ungate(path.read_text(), args.gate_module, path)
        (out / path.name).write_text(text)
        total += count
    print(f'ungate: {total} clock gates as load enables in {len(args.sources)} files')


if __name__ == '__main__':
    main()
