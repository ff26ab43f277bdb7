#!/usr/bin/env python3
"""Names that a later makefile assigns again.

GNU make keeps one value for each variable name. The makefiles, given in the
order in which they are read, become one, so a name that a later file
assigns again takes that value everywhere, also in the recipes of the file
that assigned it first. Each such name is reported, and the check then
fails. A later default (?=) changes nothing and passes.
"""
import argparse
import re
import sys

ASSIGN = re.compile(r'^(?:export\s+|override\s+)*([A-Za-z_][A-Za-z0-9_]*)\s*(::?:?=|\?=|\+=|!=|=)')


def names(path):
    found = {}
    with open(path) as handle:
        continued = False
        in_define = False
        for number, line in enumerate(handle, 1):
            text = line.rstrip('\n')
            if in_define:
                if text.strip() == 'endef':
                    in_define = False
                continue
            if continued:
                continued = text.endswith('\\')
                continue
            continued = text.endswith('\\')
            if text.startswith('\t'):
                continue
            match = re.match(r'^define\s+([A-Za-z_][A-Za-z0-9_]*)', text)
            if match:
                found.setdefault(match.group(1), (number, '='))
                in_define = True
                continue
            match = ASSIGN.match(text)
            if match:
                found.setdefault(match.group(1), (number, match.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('makefiles', nargs='+')
    args = parser.parse_args()
    owners = {}
    for path in args.makefiles:
        for name, (number, operator) in names(path).items():
            owners.setdefault(name, []).append((f'{path}:{number}', operator))
    again = {name: places for name, places in owners.items()
             if any(operator != '?=' for _, operator in places[1:])}
    for name in sorted(again):
        where = ', '.join(f'{place} ({operator})' for place, operator in again[name])
        print(f'FAIL name {name} assigned again by a later makefile: {where}')
    total = len(owners)
    defaults = sum(1 for places in owners.values() if len(places) > 1) - len(again)
    if again:
        print(f'make names: FAIL, {len(again)} of {total} names assigned again by a later makefile')
        return 1
    print(f'make names: pass, {total} names in {len(args.makefiles)} makefiles, none assigned again'
          f' ({defaults} only as a later default)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
