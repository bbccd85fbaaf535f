#!/usr/bin/env python3
# =============================================================================
# vt_share.py : standard cells by threshold flavour
# =============================================================================

import argparse
import re
import sys

STANDARD = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri"}
FLAVOURS = (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT"))


class CountError(Exception):
    pass


# =============================================================================
# Readers
# =============================================================================

def def_masters(path):
    masters = []
    declared = None
    inside = False
    with open(path) as layout:
        for line in layout:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "COMPONENTS" and len(fields) >= 2:
                declared = int(fields[1])
                inside = True
            elif fields[0] == "END" and fields[1:2] == ["COMPONENTS"]:
                inside = False
            elif inside and fields[0] == "-" and len(fields) >= 3:
                masters.append(fields[2])
    if declared is None:
        raise CountError(f"{path}: no COMPONENTS section")
    if declared != len(masters):
        raise CountError(f"{path}: {declared} components declared, {len(masters)} read")
    return masters


def netlist_masters(path):
    masters = []
    with open(path) as netlist:
        for line in netlist:
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                masters.append(found.group(1))
    return masters


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold flavour.")
    parser.add_argument("design", help="placed or routed DEF, or a netlist")
    parser.add_argument("--slvt-limit", type=float, required=True, help="largest SLVT share, in percent")
    arguments = parser.parse_args()

    try:
        if arguments.design.endswith(".def"):
            masters = def_masters(arguments.design)
        else:
            masters = netlist_masters(arguments.design)
    except (CountError, OSError, ValueError) as error:
        print(f"vt_share: {error}", file=sys.stderr)
        return 1

    counts = {suffix: 0 for suffix, _ in FLAVOURS}
    physical = 0
    other = {}
    for master in masters:
        standard = STANDARD.match(master)
        if PHYSICAL.match(master):
            physical += 1
        elif standard:
            counts[standard.group(1)] += 1
        else:
            other[master] = other.get(master, 0) + 1

    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: {arguments.design}: no standard cells found", file=sys.stderr)
        return 1

    print(f"{arguments.design}")
    print(f"{'Flavour':<8} {'Cells':>7} {'Share':>7}")
    for suffix, flavour in FLAVOURS:
        print(f"{flavour:<8} {counts[suffix]:>7} {100.0 * counts[suffix] / total:>6.1f}%")
    print(f"{'Total':<8} {total:>7}")
    left_out = [f"{physical} tap, fill and decap"] + [f"{count} {name}" for name, count in sorted(other.items())]
    print(f"Not counted: {', '.join(left_out)}")

    share = 100.0 * counts["SL"] / total
    if share > arguments.slvt_limit:
        print(f"FAIL  SLVT share {share:.1f}%, limit {arguments.slvt_limit:g}%")
        return 1
    print(f"PASS  SLVT share {share:.1f}%, limit {arguments.slvt_limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
