#!/usr/bin/env python3
# pins and outline of a changed abstract against the released one
#   python3 scripts/compare_lef_pins.py RELEASED.lef CHANGED.lef

import re
import sys


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL: {path} cannot be read: {error}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"FAIL: {path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)", body)
        use = re.search(r"USE\s+(\S+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        sys.exit(f"FAIL: {path} has no pin")
    return size.groups(), pins


if len(sys.argv) != 3:
    sys.exit("usage: compare_lef_pins.py RELEASED.lef CHANGED.lef")
released_size, released = read_abstract(sys.argv[1])
changed_size, changed = read_abstract(sys.argv[2])

differences = []
if released_size != changed_size:
    differences.append(f"outline {released_size} became {changed_size}")
for name in sorted(set(released) | set(changed)):
    if name not in changed:
        differences.append(f"{name} is gone")
    elif name not in released:
        differences.append(f"{name} is new")
    elif released[name] != changed[name]:
        differences.append(f"{name} differs")

shapes = sum(len(pin[2]) for pin in released.values())
if differences:
    for line in differences[:20]:
        print(f"FAIL: {line}")
    print(f"FAIL: {len(differences)} of {len(released)} pins or the outline differ")
    sys.exit(1)
print(f"pass: {len(released)} pins with {shapes} shapes and the outline {released_size[0]} x {released_size[1]} um are unchanged")
