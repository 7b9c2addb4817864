#!/usr/bin/env python3
# Old side of the equivalence runs, from the repository's history

import argparse
import io
import re
import shutil
import subprocess
import sys
import tarfile
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--commit', required=True)
    parser.add_argument('--rtl', default='rtl')
    parser.add_argument('--prefix', default='old_')
    parser.add_argument('--changed', required=True,
                        help='comma-separated files that must differ between the commit and the work tree')
    parser.add_argument('--patch', help='unified diff applied to the archived RTL before renaming')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    commit = subprocess.run(['git', 'rev-parse', '--verify', '--quiet', f'{args.commit}^{{commit}}'],
                            capture_output=True, text=True)
    if commit.returncode != 0:
        sys.exit(f'old_side: commit {args.commit} is not in this repository')

    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    archive = out / 'archive'
    archive.mkdir(parents=True)
    tar = subprocess.run(['git', 'archive', '--format=tar', commit.stdout.strip(), args.rtl],
                         capture_output=True)
    if tar.returncode != 0 or not tar.stdout:
        sys.exit(f'old_side: git archive of {args.rtl} at {args.commit} failed')
    with tarfile.open(fileobj=io.BytesIO(tar.stdout)) as bundle:
        bundle.extractall(archive, filter='data')
    old_rtl = archive / args.rtl

    # the units that changed must differ, or the archive is not the old RTL
    for name in args.changed.split(','):
        old_file = old_rtl / name
        new_file = Path(args.rtl) / name
        if not old_file.is_file() or not new_file.is_file():
            sys.exit(f'old_side: {name} is missing on one side')
        if old_file.read_bytes() == new_file.read_bytes():
            sys.exit(f'old_side: {name} at {args.commit} equals the work tree\'s')

    if args.patch:
        patch = subprocess.run(['patch', '--batch', '--forward', '-p1', '-d', str(archive),
                                '-i', str(Path(args.patch).resolve())], capture_output=True, text=True)
        print(patch.stdout, end='')
        if patch.returncode != 0 or 'offset' in patch.stdout or 'fuzz' in patch.stdout:
            sys.exit(f'old_side: {args.patch} does not apply exactly\n{patch.stderr}')

    # Old and new share module names, a package and the clock-gate wrapper. Read into one session,
    # each name would resolve to a single definition and the new units would be compared with
    # themselves, so every module and package of the old side takes the prefix.
    sources = sorted(old_rtl.glob('*.sv'))
    names = set()
    for source in sources:
        names.update(re.findall(r'^\s*(?:module|package)\s+(\w+)', source.read_text(), re.M))
    word = re.compile(r'\b(' + '|'.join(sorted(names, key=len, reverse=True)) + r')\b')

    renamed = out / 'rtl'
    renamed.mkdir()
    for source in sources:
        text = word.sub(lambda match: args.prefix + match.group(1), source.read_text())
        (renamed / (args.prefix + source.name)).write_text(text)

    # no old file may still name a module or package of the work tree without the prefix
    new_names = set()
    for source in Path(args.rtl).glob('*.sv'):
        new_names.update(re.findall(r'^\s*(?:module|package)\s+(\w+)', source.read_text(), re.M))
    for target in renamed.glob('*.sv'):
        left = set(re.findall(r'\b(\w+)\b', target.read_text())) & new_names
        if left:
            sys.exit(f'old_side: {target.name} still names {sorted(left)}')

    print(f'old_side: {len(sources)} files of {args.commit} in {renamed}, '
          f'{len(names)} modules and packages renamed with {args.prefix}')


if __name__ == '__main__':
    main()
