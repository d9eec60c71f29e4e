#!/usr/bin/env python3
"""Compares two LEF abstracts of the block: outline, and each pin's direction, use, layers and shapes."""

import argparse
import re
import sys


def fail(text):
    print(f"compare_abstracts: FAIL (cannot run) {text}")
    sys.exit(2)


def read_abstract(path, design):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path} holds no macro {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: macro {design} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, pin = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\S+)", pin)
        use = re.search(r"USE (\S+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        if not shapes:
            fail(f"{path}: pin {name} has no shapes")
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "", sorted(shapes))
    if not pins:
        fail(f"{path}: macro {design} has no pins")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--design", default="sedge_rad")
    args = parser.parse_args()

    size_before, pins_before = read_abstract(args.before, args.design)
    size_after, pins_after = read_abstract(args.after, args.design)
    differences = []
    if size_before != size_after:
        differences.append(f"outline {size_before} against {size_after}")
    for name in sorted(set(pins_before) | set(pins_after)):
        if name not in pins_after:
            differences.append(f"pin {name} is missing")
        elif name not in pins_before:
            differences.append(f"pin {name} is new")
        elif pins_before[name] != pins_after[name]:
            differences.append(f"pin {name} differs")
    supply = sum(1 for pin in pins_after.values() if pin[1] in ("POWER", "GROUND"))
    if differences:
        print(f"compare_abstracts: FAIL ({len(differences)} differences) {differences[0]}")
        for line in differences[1:20]:
            print(f"  {line}")
        sys.exit(1)
    print(f"compare_abstracts: PASS outline {size_after[0]} x {size_after[1]} um, {len(pins_after)} pins "
          f"({supply} supply) with the same direction, use, layers and shapes")


if __name__ == "__main__":
    main()
