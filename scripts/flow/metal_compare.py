#!/usr/bin/env python3
"""Compare a view of release 1.2 with release 1.1's on everything but the cells' threshold flavour."""
import argparse
import re
import sys

# abstract obstructions on the layers that set a cell's threshold
IMPLANT = re.compile(r'^\s*LAYER\s+(S?L|R)VT[NP]\s*;')
LAYER_OR_END = re.compile(r'^\s*(LAYER|END)\b')
# the cell name that a parasitics file gives each pin of a net
PIN_CELL = re.compile(r'^(\*I \S+ [IOB]) \*D \S+$')


def lef_lines(path):
    kept = []
    skipping = False
    with open(path) as lef:
        for line in lef:
            if IMPLANT.match(line):
                skipping = True
                continue
            if skipping and LAYER_OR_END.match(line):
                skipping = False
            if not skipping:
                kept.append(line)
    return kept


def spef_lines(path):
    kept = []
    with open(path) as spef:
        for line in spef:
            if line.startswith('*DATE'):
                continue
            kept.append(PIN_CELL.sub(r'\1', line.rstrip('\n')) + '\n')
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('kind', choices=('lef', 'spef'))
    parser.add_argument('new')
    parser.add_argument('old')
    args = parser.parse_args()

    with open(args.new, 'rb') as new, open(args.old, 'rb') as old:
        if new.read() == old.read():
            print('%s equals %s byte for byte' % (args.new, args.old))
            return 0
    read = lef_lines if args.kind == 'lef' else spef_lines
    new, old = read(args.new), read(args.old)
    if not new or not old:
        print('DIFFERS %s or %s is empty' % (args.new, args.old))
        return 1
    if new == old:
        left_out = 'the obstructions on the threshold implant layers' if args.kind == 'lef' \
            else 'the date line and the cell names of the pin entries'
        print('%s equals %s but for %s' % (args.new, args.old, left_out))
        return 0
    changed = sum(1 for a, b in zip(new, old) if a != b) + abs(len(new) - len(old))
    print('DIFFERS %s from %s in %d lines beyond the threshold flavour' % (args.new, args.old, changed))
    return 1


if __name__ == '__main__':
    sys.exit(main())
