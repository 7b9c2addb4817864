#!/usr/bin/env python3
# Result of a formal run against what the target expects

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('workdir')
    parser.add_argument('expected', choices=['pass', 'fail', 'unreached'],
                        help='pass: the run ended PASS. fail: it ended FAIL with a counterexample '
                             'from reset, not only from the induction step, on an assertion NAME. '
                             'unreached: it ended FAIL with cover NAME unreached. Any other end, a '
                             'time-out or an error included, fails the target.')
    parser.add_argument('name', nargs='?', help='end of the property\'s name')
    args = parser.parse_args()

    workdir = Path(args.workdir)
    status_file = workdir / 'status'
    if not status_file.is_file():
        sys.exit(f'{workdir}: no status, the run did not finish')
    status = status_file.read_text().split()
    result = status[0] if status else 'NONE'
    summary_file = workdir / result
    summary = summary_file.read_text() if summary_file.is_file() else ''
    seconds = status[2] if len(status) > 2 else '?'

    if args.expected == 'pass':
        if result != 'PASS':
            print(summary, end='')
            sys.exit(f'{workdir.name}: {result} after {seconds} s, expected PASS')
        print(f'{workdir.name}: PASS in {seconds} s')
        return

    if not args.name:
        sys.exit('expect: name the property')
    if result != 'FAIL':
        print(summary, end='')
        sys.exit(f'{workdir.name}: {result} after {seconds} s, expected FAIL on {args.name}')

    if args.expected == 'fail':
        traces = re.findall(r'^counterexample trace(?: \[basecase\])?: (\S+\.vcd)$', summary, re.M)
        failed = re.findall(r'^\s+failed assertion (\S+) at .* step (\d+)$', summary, re.M)
        named = [(prop, step) for prop, step in failed if prop.endswith(args.name)]
        if not traces or not all((workdir / trace).is_file() for trace in traces):
            print(summary, end='')
            sys.exit(f'{workdir.name}: FAIL without a counterexample from reset')
        if not named:
            print(summary, end='')
            sys.exit(f'{workdir.name}: FAIL, but no assertion {args.name} failed from reset')
        for prop, step in named:
            print(f'{workdir.name}: FAIL as expected in {seconds} s, {prop} fails at step {step}, '
                  f'trace {traces[0]}')
        return

    unreached = []
    block = re.search(r'^unreached cover statements:\n((?:\s+\S+ at .*\n?)+)', summary, re.M)
    if block:
        unreached = re.findall(r'^\s+(\S+) at ', block.group(1), re.M)
    named = [prop for prop in unreached if prop.endswith(args.name)]
    if not named:
        print(summary, end='')
        sys.exit(f'{workdir.name}: FAIL, but cover {args.name} is not among the unreached')
    print(f'{workdir.name}: FAIL as expected in {seconds} s, {named[0]} is unreached')


if __name__ == '__main__':
    main()
