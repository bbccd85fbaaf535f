#!/usr/bin/env python3
# =============================================================================
# views_compare.py : the block's port figures, its view against its layout
# =============================================================================

"""Compare the port figures that the wrapper read from the block's Liberty
view with those of the routed block itself, at one corner.

Both files hold one figure a line: kind, port, data edge and value in ps.
Setup and hold are the time before and after a core_clk edge at the block's
clock pin within which an input must hold still, clock to output the time
from that edge to the output. For each interface the worst ports are listed,
worst by the block's own figure: the largest setup, hold and latest clock to
output, and the earliest clock to output. The last lines give the largest
difference over all ports and both edges of each kind.
"""

import argparse
import csv
import sys

INTERFACES = ("cand_", "nbr_", "res_", "s_axi_")
KINDS = (
    ("setup", "setup", True),
    ("hold", "hold", True),
    ("c2o_max", "clock to output, late", True),
    ("c2o_min", "clock to output, early", False),
)


def read_figures(path):
    figures = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["value_ps"] in ("", "-"):
                continue
            figures[(row["kind"], row["port"], row["edge"])] = float(row["value_ps"])
    return figures


def interface_of(port):
    for prefix in INTERFACES:
        if port.startswith(prefix):
            return prefix + "*"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, help="figures of the wrapper")
    parser.add_argument("--block", required=True, help="figures of the routed block")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--worst", type=int, default=3, help="ports listed a kind")
    args = parser.parse_args()

    views = read_figures(args.views)
    block = read_figures(args.block)
    keys = sorted(set(views) & set(block))
    lost = sorted(key for key in set(block) - set(views) if not key[0].startswith("insertion"))
    if not keys:
        sys.exit("views_compare: no figure in both files")

    out = sys.stdout
    out.write(f"port figures at {args.corner.upper()} (ps): routed block, view, view - block\n\n")
    out.write(f"{'interface':10} {'figure':24} {'port':22} {'edge':5} {'block':>8} {'view':>8} {'diff':>7}\n")
    largest = {}
    for interface in [prefix + "*" for prefix in INTERFACES] + ["other"]:
        for kind, label, high in KINDS:
            rows = [(block[key], views[key], key) for key in keys
                    if key[0] == kind and interface_of(key[1]) == interface]
            if not rows:
                continue
            for own, view, key in rows:
                diff = view - own
                if abs(diff) > abs(largest.get(kind, (0.0, None))[0]):
                    largest[kind] = (diff, key)
            rows.sort(key=lambda row: (-row[0] if high else row[0], row[2]))
            if interface == "other":
                continue
            for own, view, key in rows[:args.worst]:
                out.write(f"{interface:10} {label:24} {key[1]:22} {key[2]:5} "
                          f"{own:8.1f} {view:8.1f} {view - own:+7.1f}\n")
    out.write("\nlargest difference over all ports and edges:\n")
    for kind, label, _ in KINDS:
        if kind in largest:
            diff, key = largest[kind]
            out.write(f"  {label:24} {diff:+7.2f} ps at {key[1]} {key[2]}\n")
    insertion = [(kind, block.get((kind, "core_clk", "rise"))) for kind in ("insertion_min", "insertion_max")]
    if all(value is not None for _, value in insertion):
        out.write(f"\nclock at the registers, earliest early and latest late: "
                  f"{insertion[0][1]:.1f} and {insertion[1][1]:.1f} ps\n")
    out.write(f"\n{len(keys)} figures compared")
    if lost:
        out.write(f"; {len(lost)} of the block's have no path in the wrapper, first {' '.join(lost[0])}")
    out.write("\n")


if __name__ == "__main__":
    main()
