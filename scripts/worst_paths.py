#!/usr/bin/env python3
"""Worst setup and hold path excerpts from a sign-off run's timing reports.

Usage: scripts/worst_paths.py SIGNOFF_DIR HEADER > runs/LEVEL_worst_paths.txt

Reads SIGNOFF_DIR/timing/func/SS/setup.rpt and SIGNOFF_DIR/timing/func/FF/hold.rpt
and prints, for each, the path with the least slack. A report without a
path, or a path without a slack line, is an error.
"""
import re
import sys


def worst(path):
    with open(path) as handle:
        text = handle.read()
    best = None
    for block in re.split(r'(?=^Startpoint:)', text, flags=re.M):
        if not block.startswith('Startpoint:'):
            continue
        match = re.search(r'^\s*(-?[\d.]+)\s+slack', block, re.M)
        if not match:
            sys.exit(f'worst_paths: a path in {path} has no slack line')
        slack = float(match.group(1))
        if best is None or slack < best[0]:
            best = (slack, block)
    if best is None:
        sys.exit(f'worst_paths: no path in {path}')
    return best


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    directory, header = sys.argv[1], sys.argv[2]
    lines = [header, 'Written by scripts/worst_paths.py from the sign-off run\'s timing reports.', '']
    for mode, corner, kind in (('func', 'SS', 'setup'), ('func', 'FF', 'hold')):
        slack, block = worst(f'{directory}/timing/{mode}/{corner}/{kind}.rpt')
        lines.append(f'==== {kind}, {mode} mode, {corner}: worst slack {slack * 1000:.1f} ps')
        lines.append(block.rstrip())
        lines.append('')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
