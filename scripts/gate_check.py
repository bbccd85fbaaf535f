#!/usr/bin/env python3
# =============================================================================
# gate_check.py : loads of the clock gates in a layout
# =============================================================================

import argparse
import sys

CONFIG_GATE = "u_cfg_clock_gate.u_icg"
FLOPS = ("SDF", "DFF")
GATES = ("ICG",)
TREE_CELLS = ("BUF", "INV", "HB")
BUCKETS = (10, 20, 30)


class LayoutError(Exception):
    pass


# =============================================================================
# Reader
# =============================================================================

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components as name: master, and nets as name: list of (instance, pin)."""
    components = {}
    nets = {}
    declared = {}
    finished = set()
    section = None
    record = []
    with open(path) as layout:
        for line in layout:
            fields = line.split()
            if not fields:
                continue
            if section is None and fields[0] in ("COMPONENTS", "NETS"):
                section = fields[0]
                declared[section] = int(fields[1])
                continue
            if fields[0] == "END" and fields[1:2] == [section]:
                finished.add(section)
                section = None
                continue
            if section is None:
                continue
            record.extend(fields)
            if record[-1] != ";":
                continue
            if record[0] != "-":
                raise LayoutError(f"{path}: unread {section} line {' '.join(record[:6])}")
            name = unescape(record[1])
            if section == "COMPONENTS":
                components[name] = record[2]
            else:
                # Connections come before the first property; routing
                # points that follow look like them.
                tokens = record[2:]
                for index, token in enumerate(tokens):
                    if token.startswith("+"):
                        tokens = tokens[:index]
                        break
                nets[name] = [(unescape(tokens[index + 1]), tokens[index + 2])
                              for index in range(len(tokens) - 3)
                              if tokens[index] == "(" and tokens[index + 3] == ")"]
            record = []
    for section, found in (("COMPONENTS", components), ("NETS", nets)):
        if section not in finished:
            raise LayoutError(f"{path}: no complete {section} section")
        if declared[section] != len(found):
            raise LayoutError(f"{path}: {declared[section]} {section.lower()} declared, {len(found)} read")
    return components, nets


# =============================================================================
# Loads
# =============================================================================

def cell_of(master):
    return master.split("_ASAP7")[0]


def gate_loads(components, nets):
    """Each clock gate as name: (nets, flops, others) of its GCLK, with
    others as a list of (instance, pin)."""
    loads = {name: (set(), [], []) for name, master in components.items() if master.startswith(GATES)}
    for net, pins in nets.items():
        for gate in [instance for instance, pin in pins if pin == "GCLK" and instance in loads]:
            driven, flops, others = loads[gate]
            driven.add(net)
            for instance, pin in pins:
                if (instance, pin) == (gate, "GCLK"):
                    continue
                if pin == "CLK" and components.get(instance, "").startswith(FLOPS):
                    flops.append(instance)
                else:
                    others.append((instance, pin))
    return loads


def tree_flops(net, components, nets, pin_net):
    """Flops below a net through buffers and inverters, and the tree cells."""
    flops = 0
    cells = 0
    for instance, pin in nets.get(net, []):
        master = components.get(instance, "")
        if pin == "CLK" and master.startswith(FLOPS):
            flops += 1
        elif master.startswith(TREE_CELLS) and pin == "A" and (instance, "Y") in pin_net:
            below, tree = tree_flops(pin_net[(instance, "Y")], components, nets, pin_net)
            flops += below
            cells += tree + 1
    return flops, cells


def bucket_of(count, limit):
    low = 1
    for high in BUCKETS + (limit,):
        if count <= high:
            return f"{low}-{high}"
        low = high + 1
    return f"over {limit}"


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the loads of the clock gates in a layout.")
    parser.add_argument("def_file", metavar="def", help="placed or routed DEF")
    parser.add_argument("--max-flops", type=int, default=39, help="most flops behind one gate")
    arguments = parser.parse_args()
    limit = arguments.max_flops

    try:
        components, nets = read_def(arguments.def_file)
    except (LayoutError, OSError) as error:
        print(f"FAIL  {error}")
        return 1
    except (ValueError, IndexError) as error:
        print(f"FAIL  {arguments.def_file}: unread, {error}")
        return 1

    loads = gate_loads(components, nets)
    config = loads.pop(CONFIG_GATE, None)
    failures = []
    if config is None:
        failures.append(f"configuration clock gate {CONFIG_GATE} is not in the layout")
    if not loads:
        failures.append("no clock gate in the layout")

    # Gates
    buckets = {}
    masters = {}
    mixed = 0
    for gate, (driven, flops, others) in sorted(loads.items()):
        bucket = bucket_of(len(flops), limit) if flops else "none"
        buckets[bucket] = buckets.get(bucket, 0) + 1
        master = cell_of(components[gate])
        masters[master] = masters.get(master, 0) + 1
        if not driven:
            failures.append(f"{gate} drives no net")
        elif not flops:
            failures.append(f"{gate} drives no flop")
        if len(flops) > limit:
            failures.append(f"{gate} drives {len(flops)} flops on {len(driven)} nets, more than {limit}")
        if others:
            mixed += 1
            cells = ", ".join(f"{cell_of(components.get(instance, 'port'))} {instance}/{pin}"
                              for instance, pin in others[:4])
            more = f" and {len(others) - 4} more" if len(others) > 4 else ""
            failures.append(f"{gate} drives cells besides its flops ({len(others)}): {cells}{more}")

    # Summary
    counts = [len(flops) for _, flops, _ in loads.values()]
    order = ["none"] + [bucket_of(high, limit) for high in BUCKETS + (limit,)] + [f"over {limit}"]
    print(arguments.def_file)
    print(f"{'gates':<15}{len(loads)}, besides the configuration clock's gate")
    print(f"{'cells':<15}{', '.join(f'{master} {count}' for master, count in sorted(masters.items()))}")
    if counts:
        print(f"{'flops':<15}{min(counts)} to {max(counts)} per gate, {sum(counts)} in all")
    print(f"{'gates by flops':<15}{'  '.join(f'{bucket}: {buckets.get(bucket, 0)}' for bucket in order)}")
    print(f"{'other loads':<15}on {mixed} gates")
    if config is not None:
        driven, flops, others = config
        pin_net = {(instance, pin): net for net, pins in nets.items() for instance, pin in pins}
        below = [tree_flops(net, components, nets, pin_net) for net in driven]
        print(f"{'config gate':<15}{CONFIG_GATE} {cell_of(components[CONFIG_GATE])}, not held to the limit: "
              f"{len(flops)} flops and {len(others)} other cells on its clock, then "
              f"a tree of {sum(cells for _, cells in below)} cells to {sum(flops for flops, _ in below)} flops")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print(f"PASS  {len(loads)} clock gates, each with 1 to {limit} flops and no other load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
