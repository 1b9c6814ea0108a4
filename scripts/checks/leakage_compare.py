#!/usr/bin/env python3
"""Compare the SS leakage of each level's own cells between releases 1.1 and 1.2."""
import argparse
import re
import sys

GROUPS = ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total')
# the tile's leakage must fall by at least this share; the top's own cells must fall
TILE_SHARE = 0.30


def read_power(path):
    groups = {}
    with open(path) as log:
        for line in log:
            words = line.split()
            if words and words[0] in GROUPS and len(words) >= 6:
                try:
                    groups[words[0]] = float(words[3])
                except ValueError:
                    sys.exit('LEAKAGE FAIL unparsed line in %s: %r' % (path, line.rstrip()))
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        sys.exit('LEAKAGE FAIL %s has no power row for %s' % (path, ', '.join(missing)))
    return groups


def own(groups):
    return groups['Sequential'] + groups['Combinational'] + groups['Clock']


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--tile', nargs=2, required=True, metavar=('OLD', 'NEW'))
    parser.add_argument('--top', nargs=2, required=True, metavar=('OLD', 'NEW'))
    args = parser.parse_args()

    failed = False
    for level, (old_log, new_log), bound in (('lane_tile', args.tile, 1 - TILE_SHARE), ('bert_top', args.top, 1.0)):
        old, new = own(read_power(old_log)), own(read_power(new_log))
        if old <= 0:
            sys.exit('LEAKAGE FAIL %s 1.1 reads no leakage' % level)
        ratio = new / old
        passed = ratio <= bound if level == 'lane_tile' else ratio < bound
        failed |= not passed
        print('%s %s own cells at SS: 1.1 %.4f mW, 1.2 %.4f mW, %+.1f%% (%s)' % (
            'PASS' if passed else 'FAIL', level, old * 1e3, new * 1e3, 100 * (ratio - 1),
            'at most -%.0f%%' % (100 * TILE_SHARE) if level == 'lane_tile' else 'must fall'))
    print('LEAKAGE %s' % ('FAIL' if failed else 'PASS'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
