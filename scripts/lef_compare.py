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
#
# With --sides the two abstracts may differ in size and pin positions, as a
# release in another outline does: then every signal pin must keep its
# direction, use, layers and shape sizes, stand on the same side of the
# outline, and keep its place in the order of the pins along that side; the
# supply pins must keep their use and layers. CLASS, ORIGIN, SYMMETRY and
# FOREIGN must still be equal.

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


def outline_size(outline):
    words = outline.get("SIZE", "").replace(";", " ").split()
    if len(words) < 4 or words[2] != "BY":
        raise ValueError(f"no SIZE statement: {outline.get('SIZE')}")
    return float(words[1]), float(words[3])


def pin_shapes(body):
    """Layers, shape sizes and shape centres of one pin's statements."""
    layer = None
    kept = []
    shapes = []
    for text in body:
        words = text.replace(";", " ").split()
        if words[0] == "LAYER":
            layer = words[1]
            kept.append(text)
        elif words[0] == "RECT":
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            shapes.append((layer, round(x1 - x0, 4), round(y1 - y0, 4), (x0 + x1) / 2, (y0 + y1) / 2))
        elif words[0] == "POLYGON":
            raise ValueError(f"polygon pin shape: {text}")
        else:
            kept.append(text)
    return kept, shapes


def side_of(shapes, width, height):
    """The edge that a signal pin's shapes touch, and its place along it."""
    sides = set()
    for layer, dx, dy, cx, cy in shapes:
        if abs(cy + dy / 2 - height) < 1e-3:
            sides.add(("N", cx))
        elif abs(cy - dy / 2) < 1e-3:
            sides.add(("S", cx))
        elif abs(cx + dx / 2 - width) < 1e-3:
            sides.add(("E", cy))
        elif abs(cx - dx / 2) < 1e-3:
            sides.add(("W", cy))
    if len(sides) != 1:
        return None
    return sides.pop()


def compare_sides(outline_before, pins_before, outline_after, pins_after):
    differences = 0
    for key in OUTLINE_KEYS:
        if key != "SIZE" and outline_before.get(key) != outline_after.get(key):
            print(f"DIFF  outline {key}: {outline_before.get(key)} -> {outline_after.get(key)}")
            differences += 1
    size_before = outline_size(outline_before)
    size_after = outline_size(outline_after)
    order = {"before": {}, "after": {}}
    for name in sorted(set(pins_before) | set(pins_after)):
        if name not in pins_after or name not in pins_before:
            where = "before" if name in pins_before else "after"
            print(f"DIFF  pin {name} only in the abstract {where}")
            differences += 1
            continue
        kept_before, shapes_before = pin_shapes(pins_before[name])
        kept_after, shapes_after = pin_shapes(pins_after[name])
        if kept_before != kept_after:
            print(f"DIFF  pin {name}: direction, use or layers differ")
            differences += 1
            continue
        if any(text.startswith("USE") and text.split()[1] in ("POWER", "GROUND") for text in kept_after):
            continue
        if sorted(shape[:3] for shape in shapes_before) != sorted(shape[:3] for shape in shapes_after):
            print(f"DIFF  pin {name}: shape layers or sizes differ")
            differences += 1
            continue
        for when, shapes, (width, height) in (("before", shapes_before, size_before),
                                               ("after", shapes_after, size_after)):
            place = side_of(shapes, width, height)
            if place is None:
                print(f"DIFF  pin {name}: not on one edge of the outline {when}")
                differences += 1
                break
            order[when].setdefault(place[0], []).append((place[1], name))
    for side in "NESW":
        names_before = [name for _, name in sorted(order["before"].get(side, []))]
        names_after = [name for _, name in sorted(order["after"].get(side, []))]
        if sorted(names_before) != sorted(names_after):
            moved = sorted(set(names_before) ^ set(names_after))
            print(f"DIFF  side {side}: pins that changed side: {', '.join(moved[:8])}")
            differences += 1
        elif names_before != names_after:
            first = next(i for i, pair in enumerate(zip(names_before, names_after)) if pair[0] != pair[1])
            print(f"DIFF  side {side}: order differs from position {first}: "
                  f"{names_before[first]} before, {names_after[first]} after")
            differences += 1
    counts = ", ".join(f"{side} {len(order['after'].get(side, []))}" for side in "NESW")
    summary = (f"{len(pins_after)} pins ({counts}), outline "
               f"{size_before[0]:g} x {size_before[1]:g} -> {size_after[0]:g} x {size_after[1]:g} um")
    if differences:
        print(f"FAIL  {differences} differences in pin sides and order; after: {summary}")
        return 1
    print(f"PASS  pin sides, order, layers and shapes equal: {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="abstract of the earlier release")
    parser.add_argument("after", help="abstract of the later release")
    parser.add_argument("--sides", action="store_true",
                        help="compare pin sides and order, not places and size")
    args = parser.parse_args()

    try:
        outline_before, pins_before = read_macro(args.before)
        outline_after, pins_after = read_macro(args.after)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    if args.sides:
        try:
            return compare_sides(outline_before, pins_before, outline_after, pins_after)
        except ValueError as error:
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
