#!/usr/bin/env python3
"""The pins of a LEF abstract equal those of a reference abstract.

Compares, pin by pin, the name, direction, use and every port shape (layer and rectangle) of the
macro's PIN sections, and the macro's size. Exits 1 on any difference, on a file that can't be read,
or on a macro without pins.

  python3 scripts/check_abstract_pins.py --lef NEW.lef --reference OLD.lef
"""
import argparse
import re
import sys


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f'check-abstract-pins FAIL: {error}')
    macro = re.search(r'^MACRO (\S+)(.*?)^END \1', text, re.S | re.M)
    if not macro:
        sys.exit(f'check-abstract-pins FAIL: no MACRO in {path}')
    body = macro.group(2)
    size = re.search(r'^\s*SIZE\s+(.*?)\s*;', body, re.M)
    pins = {}
    for match in re.finditer(r'^\s*PIN (\S+)(.*?)^\s*END \1\s*$', body, re.S | re.M):
        name, pin = match.groups()
        direction = re.search(r'DIRECTION\s+(\S+)\s*;', pin)
        use = re.search(r'USE\s+(\S+)\s*;', pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'LAYER':
                layer = words[1]
            elif words[0] in ('RECT', 'POLYGON'):
                shapes.append((layer, words[0], tuple(words[1:])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        sys.exit(f'check-abstract-pins FAIL: no PIN in {path}')
    return macro.group(1), size.group(1) if size else None, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--lef', required=True)
    parser.add_argument('--reference', required=True)
    args = parser.parse_args()
    name, size, pins = read_pins(args.lef)
    ref_name, ref_size, ref_pins = read_pins(args.reference)
    faults = []
    if name != ref_name:
        faults.append(f'macro {name} against {ref_name}')
    if size != ref_size:
        faults.append(f'size {size} against {ref_size}')
    for pin in sorted(set(pins) | set(ref_pins)):
        if pin not in pins:
            faults.append(f'pin {pin} missing')
        elif pin not in ref_pins:
            faults.append(f'pin {pin} added')
        elif pins[pin] != ref_pins[pin]:
            faults.append(f'pin {pin} differs (direction, use or shapes)')
    shapes = sum(len(value[2]) for value in pins.values())
    if faults:
        for fault in faults[:20]:
            print(f'  {fault}')
        print(f'check-abstract-pins FAIL: {len(faults)} differences from {args.reference}')
        sys.exit(1)
    print(f'check-abstract-pins PASS: {len(pins)} pins with {shapes} shapes and the size {size} equal {args.reference}')


if __name__ == '__main__':
    main()
