#!/usr/bin/env python3
# =============================================================================
# lef_compare.py : outline and pins of two abstracts of one block
# =============================================================================
#
# A chip built on one release of the block takes another without a change to
# its floorplan only if the abstract's outline and pins are the same. This
# compares the CLASS, ORIGIN, SIZE and SYMMETRY of the macro, the origin of
# its FOREIGN statement, and every PIN statement (name, direction, use,
# layers, shapes and places) of two LEF files, and prints each difference.
# The cell's own name may differ, as it does between the two configurations. Obstructions and antenna figures are
# left out, since they follow the routing inside the block.

import argparse
import re
import sys

OUTLINE_KEYS = ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "FOREIGN")
PIN_SKIP = re.compile(r"^ANTENNA")


def read_macro(path):
    with open(path) as source:
        lines = [line.strip() for line in source]
    outline = {}
    pins = {}
    macros = 0
    cell = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("MACRO "):
            macros += 1
            cell = line.split()[1]
        elif macros and not pins and line.split(" ")[0] in OUTLINE_KEYS:
            words = line.split()
            if words[0] == "FOREIGN" and len(words) > 1 and words[1] == cell:
                words[1] = "(cell)"
            outline[words[0]] = " ".join(words)
        elif line.startswith("PIN "):
            name = line.split()[1]
            body = []
            index += 1
            while index < len(lines) and lines[index] != f"END {name}":
                text = re.sub(r"\s+", " ", lines[index])
                if text and not PIN_SKIP.match(text):
                    body.append(text)
                index += 1
            if index == len(lines):
                raise ValueError(f"{path}: PIN {name} has no END")
            if name in pins:
                raise ValueError(f"{path}: PIN {name} given twice")
            pins[name] = body
        index += 1
    if macros != 1:
        raise ValueError(f"{path}: {macros} MACRO statements, one expected")
    if not pins:
        raise ValueError(f"{path}: no PIN statements")
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="abstract of the earlier release")
    parser.add_argument("after", help="abstract of the later release")
    args = parser.parse_args()

    try:
        outline_before, pins_before = read_macro(args.before)
        outline_after, pins_after = read_macro(args.after)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    differences = 0
    for key in OUTLINE_KEYS:
        if outline_before.get(key) != outline_after.get(key):
            print(f"DIFF  outline {key}: {outline_before.get(key)} -> {outline_after.get(key)}")
            differences += 1
    for name in sorted(set(pins_before) | set(pins_after)):
        if name not in pins_after:
            print(f"DIFF  pin {name} only in {args.before}")
            differences += 1
        elif name not in pins_before:
            print(f"DIFF  pin {name} only in {args.after}")
            differences += 1
        elif pins_before[name] != pins_after[name]:
            print(f"DIFF  pin {name}: statements differ")
            differences += 1

    shapes = sum(1 for body in pins_after.values() for text in body if text.startswith(("RECT", "POLYGON")))
    summary = (f"{len(pins_after)} pins, {shapes} shapes, outline "
               f"{outline_after.get('SIZE', 'no SIZE')}")
    if differences:
        print(f"FAIL  {differences} differences in outline and pins; after: {summary}")
        return 1
    print(f"PASS  outline and pins equal: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
