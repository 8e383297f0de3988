#!/usr/bin/env python3
"""Lists the nets whose routing differs between two DEF files of one design
(the NETS section, net by net) and says whether the rest of the files is the
same. Exit status 1 when anything differs, 2 when a file has no NETS section."""
import sys


def read(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find('\nNETS ')
    end = text.find('END NETS', start)
    if start < 0 or end < 0:
        print(f'{path}: no NETS section')
        sys.exit(2)
    nets = {}
    for block in text[start:end].split(';')[:-1]:
        block = block.strip()
        if block.startswith('-'):
            nets[block.split()[1]] = block
    return nets, text[:start] + text[end:]


def main():
    if len(sys.argv) != 3:
        print('usage: def_nets_diff.py BEFORE.def AFTER.def')
        sys.exit(2)
    before, rest_before = read(sys.argv[1])
    after, rest_after = read(sys.argv[2])
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    print(f'nets: {len(before)} before, {len(after)} after, {len(changed)} changed')
    for name in changed:
        print(f'changed {name}')
    same_rest = rest_before == rest_after
    print('rest of the files: ' + ('the same' if same_rest else 'differs'))
    sys.exit(0 if not changed and same_rest else 1)


if __name__ == '__main__':
    main()
