#!/usr/bin/env python3
# =============================================================================
# mask_diff.py : layers that differ between two streamed layouts
# =============================================================================

import argparse
import collections
import sys

import klayout.db as kdb

# Drawing layers of the kit's stream map, from the first metal up
LAYERS = (
    ("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35),
    ("M4", 40), ("V4", 45), ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65),
    ("M7", 70), ("V7", 75), ("M8", 80), ("V8", 85), ("M9", 90), ("V9", 95),
)


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def layer_index(layout, number):
    found = layout.find_layer(number, 0)
    return found


def instances(layout, top):
    """Placed cells of the top as (cell name, transformation) counts."""
    placed = collections.Counter()
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if inst.is_regular_array():
            raise ValueError(f"array instance of {name}")
        placed[(name, str(inst.trans))] += 1
    return placed


def cell_layers(layout, name):
    cell = layout.cell(name)
    used = set()
    for label, number in LAYERS:
        index = layer_index(layout, number)
        if index is not None and not kdb.Region(cell.begin_shapes_rec(index)).is_empty():
            used.add(label)
    return used


def main():
    parser = argparse.ArgumentParser(description="List the drawn layers that differ between two GDS files.")
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()

    try:
        before, before_top = read(arguments.before)
        after, after_top = read(arguments.after)
    except (RuntimeError, ValueError, OSError) as error:
        print(f"mask_diff: {error}", file=sys.stderr)
        return 1

    # Cells placed in the top: standard cells, macros and vias
    placed_before = instances(before, before_top)
    placed_after = instances(after, after_top)
    moved = (placed_before - placed_after) + (placed_after - placed_before)
    cells_changed = [name for name, _ in moved if not name.startswith("VIA_")]
    vias_changed = collections.Counter(name for name, _ in moved if name.startswith("VIA_"))
    via_layers = {}
    for name in vias_changed:
        layout = after if after.has_cell(name) else before
        via_layers[name] = cell_layers(layout, name)

    print(f"mask_diff: {arguments.before} -> {arguments.after}")
    print(f"cells placed in the top: {sum(placed_before.values())} before, {sum(placed_after.values())} after, "
          f"{len(cells_changed)} placements that differ outside the vias")
    changed_layers = []
    for label, number in LAYERS:
        index_before = layer_index(before, number)
        index_after = layer_index(after, number)
        region_before = kdb.Region(before_top.shapes(index_before)) if index_before is not None else kdb.Region()
        region_after = kdb.Region(after_top.shapes(index_after)) if index_after is not None else kdb.Region()
        added = (region_after - region_before).merged()
        removed = (region_before - region_after).merged()
        via_count = sum(count for name, count in vias_changed.items() if label in via_layers[name])
        differs = not added.is_empty() or not removed.is_empty() or via_count > 0
        if differs:
            changed_layers.append(label)
        area_added = added.area() * before.dbu * before.dbu
        area_removed = removed.area() * before.dbu * before.dbu
        print(f"{label:3s} {'changed' if differs else 'same':8s} wires +{area_added:8.3f} -{area_removed:8.3f} um2 "
              f"({added.count()} and {removed.count()} pieces), via placements {via_count}")
    print(f"mask_diff: {len(changed_layers)} layers changed: {' '.join(changed_layers) if changed_layers else 'none'}")
    if cells_changed:
        print(f"mask_diff: cells differ: {', '.join(sorted(set(cells_changed))[:8])}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
