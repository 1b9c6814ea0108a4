#!/usr/bin/env python3
"""Check that each pair of masters that the threshold recovery swapped has the same footprint."""
import argparse
import re
import sys

# the layers that set a cell's threshold, which are all that may differ within a pair
IMPLANT = re.compile(r'^(S?L|R)VT[NP]$')
# a swap must raise the threshold
RANK = {'SL': 0, 'L': 1, 'R': 2}


def read_lef(path, macros):
    name = None
    pin = None
    shapes = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                macros[name] = {'size': None, 'class': None, 'site': None, 'origin': None, 'foreign': None,
                                'symmetry': None, 'pins': {}, 'obs': []}
            elif name is None:
                continue
            elif words[0] == 'END' and len(words) > 1 and words[1] == name:
                name = pin = None
            elif words[0] == 'SIZE':
                macros[name]['size'] = (words[1], words[3])
            elif words[0] == 'CLASS' and pin is None:
                macros[name]['class'] = ' '.join(words[1:])
            elif words[0] == 'SITE':
                macros[name]['site'] = words[1]
            elif words[0] == 'ORIGIN':
                macros[name]['origin'] = tuple(words[1:])
            elif words[0] == 'FOREIGN':
                macros[name]['foreign'] = tuple(words[2:])
            elif words[0] == 'SYMMETRY':
                macros[name]['symmetry'] = tuple(words[1:])
            elif words[0] == 'PIN':
                pin = words[1]
                shapes = macros[name]['pins'].setdefault(pin, [])
            elif words[0] == 'OBS':
                pin = 'OBS'
                shapes = macros[name]['obs']
            elif words[0] == 'END' and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] in ('DIRECTION', 'USE', 'SHAPE', 'LAYER', 'RECT', 'POLYGON', 'VIA'):
                shapes.append(tuple(words))


def footprint(macro):
    """Size, placement, pins and pin shapes, and obstructions on every layer but the implants."""
    obs = []
    layer = None
    for shape in macro['obs']:
        if shape[0] == 'LAYER':
            layer = shape[1]
        if layer is not None and not IMPLANT.match(layer):
            obs.append(shape)
    return (macro['size'], macro['class'], macro['site'], macro['origin'], macro['foreign'], macro['symmetry'],
            macro['pins'], obs)


def plant(macro):
    """Moves the first rectangle of the first pin by one site, to show that a difference is found."""
    pin = sorted(macro['pins'])[0]
    shapes = macro['pins'][pin]
    for index, shape in enumerate(shapes):
        if shape[0] == 'RECT':
            x = '%.3f' % (float(shape[1]) + 0.054)
            shapes[index] = (shape[0], x) + shape[2:]
            return pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lef', action='append', required=True, help='cell LEF, one per flavour')
    parser.add_argument('--pairs', required=True, help='file of swapped pairs, one "old new" a line')
    parser.add_argument('--plant', help='master whose first pin shape is moved before the comparison')
    args = parser.parse_args()

    macros = {}
    for path in args.lef:
        read_lef(path, macros)
    pairs = []
    with open(args.pairs) as listing:
        for line in listing:
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit('VT PAIRS FAIL unreadable line in %s: %r' % (args.pairs, line.rstrip()))
            pairs.append(tuple(words))
    if not pairs:
        sys.exit('VT PAIRS FAIL no pair in %s' % args.pairs)
    if args.plant:
        if args.plant not in macros:
            sys.exit('VT PAIRS FAIL no master %s to plant a difference in' % args.plant)
        print('planted: %s pin %s moved by one site' % (args.plant, plant(macros[args.plant])))

    differ = []
    for old, new in pairs:
        missing = [name for name in (old, new) if name not in macros]
        if missing:
            differ.append('%s -> %s: no LEF macro %s' % (old, new, ' '.join(missing)))
            continue
        if old.rsplit('_', 1)[0] != new.rsplit('_', 1)[0]:
            differ.append('%s -> %s: not the same cell' % (old, new))
            continue
        ranks = [RANK.get(name.rsplit('_', 1)[1]) for name in (old, new)]
        if None in ranks or ranks[1] <= ranks[0]:
            differ.append('%s -> %s: not a higher threshold' % (old, new))
            continue
        before, after = footprint(macros[old]), footprint(macros[new])
        parts = ('size', 'class', 'site', 'origin', 'foreign offset', 'symmetry', 'pins', 'obstructions')
        changed = [part for part, a, b in zip(parts, before, after) if a != b]
        if changed:
            differ.append('%s -> %s: %s differ' % (old, new, ', '.join(changed)))
    for line in differ:
        print(line)
    if differ:
        print('VT PAIRS FAIL %d of %d pairs differ' % (len(differ), len(pairs)))
        return 1
    print('VT PAIRS PASS %d pairs of the same size, placement, pins, pin shapes and obstructions' % len(pairs))
    return 0


if __name__ == '__main__':
    sys.exit(main())
