#!/usr/bin/env python3
# =============================================================================
# lib_compare.py : timing arcs of two Liberty views of one block
# =============================================================================

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced braces")


def numbers_of(text):
    return [float(value) for value in re.findall(r"[-\d.]+(?:[eE][-+]?\d+)?", text)]


def read_view(path):
    with open(path) as source:
        text = source.read()
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        raise SystemExit(f"lib_compare: {path}: no time unit of 1ps or 1ns")
    scale = 1.0 if unit.group(1) == "ps" else 1000.0
    templates = {}
    for template in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
        body = text[template.end():block_end(text, template.end() - 1)]
        indices = [numbers_of(found) for found in re.findall(r"index_\d\(\s*\"([^\"]*)\"\s*\)", body)]
        templates[template.group(1)] = indices
    pins = {}
    arcs = {}
    for pin in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        end = block_end(text, pin.end() - 1)
        body = text[pin.end():end]
        name = pin.group(1)
        capacitance = re.search(r"\bcapacitance\s*:\s*([-\d.eE]+)", body)
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        pins[name] = (direction.group(1) if direction else "", float(capacitance.group(1)) if capacitance else None)
        seen = {}
        for timing in re.finditer(r"\btiming\(\)\s*\{", body):
            timing_end = block_end(body, timing.end() - 1)
            timing_body = body[timing.end():timing_end]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing_body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing_body)
            if not kind:
                raise SystemExit(f"lib_compare: {path}: an arc of pin {name} has no type")
            related_name = related.group(1) if related else ""
            # arcs of one pair and type, in the order written
            group = (related_name, kind.group(1))
            seen[group] = seen.get(group, 0) + 1
            for table in re.finditer(r"\b(\w+)\((\w*)\)\s*\{", timing_body):
                if table.group(1) not in TABLES:
                    continue
                table_end = block_end(timing_body, table.end() - 1)
                table_body = timing_body[table.end():table_end]
                values = re.search(r"values\(([^;]*)\)\s*;", table_body, re.S)
                if not values:
                    raise SystemExit(f"lib_compare: {path}: table {table.group(1)} of pin {name} has no values")
                indices = [numbers_of(found) for found in re.findall(r"index_\d\(\s*\"([^\"]*)\"\s*\)", table_body)]
                if not indices:
                    indices = templates.get(table.group(2), [])
                numbers = [value * scale for value in numbers_of(values.group(1))]
                key = (name, related_name, f"{kind.group(1)}#{seen[group]}", table.group(1))
                arcs[key] = (indices, numbers)
    if not pins:
        raise SystemExit(f"lib_compare: {path}: no pins")
    return pins, arcs


def grid(indices):
    if not indices:
        return [()]
    if len(indices) == 1:
        return [(x,) for x in indices[0]]
    return [(x, y) for x in indices[0] for y in indices[1]]


def bracket(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return index, index + 1, (value - low) / (high - low)


def lookup(indices, values, point):
    """A table's value at a point, linear between and beyond its indices."""
    if not indices:
        return values[0]
    if len(indices) == 1:
        low, high, part = bracket(indices[0], point[0])
        return values[low] + (values[high] - values[low]) * part
    columns = len(indices[1])
    row_low, row_high, row_part = bracket(indices[0], point[0])
    column_low, column_high, column_part = bracket(indices[1], point[1])

    def at(row, column):
        return values[row * columns + column]

    low = at(row_low, column_low) + (at(row_low, column_high) - at(row_low, column_low)) * column_part
    high = at(row_high, column_low) + (at(row_high, column_high) - at(row_high, column_low)) * column_part
    return low + (high - low) * row_part


def compare(before_path, after_path, shown):
    before_pins, before_arcs = read_view(before_path)
    after_pins, after_arcs = read_view(after_path)
    failed = False
    lost = sorted(set(before_pins) - set(after_pins))
    added = sorted(set(after_pins) - set(before_pins))
    turned = sorted(name for name in set(before_pins) & set(after_pins)
                    if before_pins[name][0] != after_pins[name][0])
    for label, names in (("pins lost", lost), ("pins added", added), ("pins of another direction", turned)):
        if names:
            print(f"FAIL  {label}: {' '.join(names[:10])}")
            failed = True
    arcs_lost = sorted(set(before_arcs) - set(after_arcs))
    arcs_added = sorted(set(after_arcs) - set(before_arcs))
    changes = []
    for key in sorted(set(before_arcs) & set(after_arcs)):
        (old_indices, old), (new_indices, new) = before_arcs[key], after_arcs[key]
        points = grid(old_indices)
        if len(points) != len(old):
            print(f"FAIL  table {' '.join(key)} does not match its indices")
            failed = True
            continue
        change = max(abs(value - lookup(new_indices, new, point)) for value, point in zip(old, points))
        changes.append((change, key))
    changes.sort(reverse=True)
    moved = [item for item in changes if item[0] > 0.5]
    largest = changes[0][0] if changes else 0.0
    print(f"{len(after_pins)} pins, {len(changes)} tables in both, {len(arcs_lost)} lost, {len(arcs_added)} new, "
          f"{len(moved)} moved by more than 0.5 ps, largest {largest:.2f} ps")
    for change, key in moved[:shown]:
        pin, related, kind, table = key
        print(f"  {change:7.2f} ps  {pin} from {related} {kind} {table}")
    for key in (arcs_lost + arcs_added)[:shown]:
        print(f"  {'lost' if key in arcs_lost else 'new '}  {' '.join(key)}")
    capacitance = max((abs(after_pins[name][1] - before_pins[name][1]) for name in set(before_pins) & set(after_pins)
                       if before_pins[name][1] is not None and after_pins[name][1] is not None), default=0.0)
    print(f"largest pin capacitance change {capacitance:.4f} fF")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs="+", required=True)
    parser.add_argument("--after", nargs="+", required=True)
    parser.add_argument("--shown", type=int, default=8)
    arguments = parser.parse_args()
    if len(arguments.before) != len(arguments.after):
        raise SystemExit("lib_compare: give as many views after as before")
    failed = False
    for before, after in zip(arguments.before, arguments.after):
        print(f"{before} -> {after}")
        failed |= compare(before, after, arguments.shown)
    print("FAIL" if failed else "PASS  pins and directions equal in every view")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
