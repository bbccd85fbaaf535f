#!/usr/bin/env python3
# =============================================================================
# spare_check.py : spare cell groups of a layout, and their list
# =============================================================================

import argparse
import math
import re
import sys

PREFIX = "spare_"
NAME = re.compile(r"^spare_g(\d+)_(\w+?)(?:_(\d+|gates|flops))?$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Kind, cell and count of a complete group
GROUP = (
    ("inv", "INVx1", 2),
    ("buf", "BUFx2", 2),
    ("nand2", "NAND2xp33", 2),
    ("nor2", "NOR2xp33", 2),
    ("aoi22", "AOI22xp33", 1),
    ("oai22", "OAI22xp33", 1),
    ("xor2", ("XOR2xp5", "XNOR2xp5"), 1),
    ("ao22", "AO22x1", 1),
    ("flop", "SDFHx1", 2),
    ("tielo", "TIELOx1", 2),
    ("tiehi", "TIEHIx1", 1),
)
TIES = {"tielo", "tiehi"}
FLAVOUR = "_ASAP7_75t_L"


class LayoutError(Exception):
    pass


# =============================================================================
# Readers
# =============================================================================

def read_lef(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    directions[macro] = {}
                elif macro and fields[0] == "SIZE" and pin is None:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif macro and fields[0] == "PIN":
                    pin = fields[1]
                elif macro and pin and fields[0] == "DIRECTION":
                    directions[macro][pin] = fields[1]
                elif macro and fields[0] == "END" and fields[1:2] == [pin]:
                    pin = None
                elif macro and fields[0] == "END" and fields[1:2] == [macro]:
                    macro = None
    return sizes, directions


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components as name: (master, status, x, y, orient) in um, and the nets
    that touch a spare as name: list of (instance, pin)."""
    components = {}
    nets = {}
    units = None
    declared = None
    section = None
    net = None
    net_pins = []
    component = []
    with open(path) as layout:
        for line in layout:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = float(fields[3])
            elif fields[0] == "COMPONENTS":
                declared = int(fields[1])
                section = "components"
            elif fields[0] == "NETS" and section is None:
                section = "nets"
            elif fields[0] == "END" and fields[1:2] in (["COMPONENTS"], ["NETS"]):
                section = None
            elif section == "components":
                component.extend(fields)
                if component[-1] != ";":
                    continue
                if component[0] != "-":
                    raise LayoutError(f"{path}: unread component line {' '.join(component[:6])}")
                name = unescape(component[1])
                master = component[2]
                status, x, y, orient = None, None, None, None
                for index, token in enumerate(component):
                    if token in ("PLACED", "FIXED", "FIRM", "COVER") and component[index + 1] == "(":
                        status = token
                        x = float(component[index + 2])
                        y = float(component[index + 3])
                        orient = component[index + 5]
                components[name] = (master, status, x, y, orient)
                component = []
            elif section == "nets":
                if fields[0] == "-":
                    net = unescape(fields[1])
                    net_pins = []
                    fields = fields[2:]
                if net is None:
                    continue
                if fields and fields[0].startswith("+"):
                    net = None
                    continue
                tokens = fields
                for index in range(len(tokens) - 3):
                    if tokens[index] == "(" and tokens[index + 3] == ")":
                        instance = unescape(tokens[index + 1])
                        net_pins.append((instance, tokens[index + 2]))
                if any(instance.startswith(PREFIX) for instance, _ in net_pins):
                    nets[net] = net_pins
                if tokens and tokens[-1] == ";":
                    net = None
    if units is None or declared is None:
        raise LayoutError(f"{path}: no UNITS or COMPONENTS section")
    if declared != len(components):
        raise LayoutError(f"{path}: {declared} components declared, {len(components)} read")
    scaled = {}
    for name, (master, status, x, y, orient) in components.items():
        if x is not None:
            x, y = x / units, y / units
        scaled[name] = (master, status, x, y, orient)
    return scaled, nets


# =============================================================================
# Checks
# =============================================================================

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, passed, title, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {title}: {detail}")
        if not passed:
            self.failed += 1


def spare_groups(components):
    groups = {}
    for name, entry in components.items():
        if not name.startswith(PREFIX):
            continue
        found = NAME.match(name)
        if not found:
            raise LayoutError(f"spare {name} does not follow spare_gNN_kind_copy")
        groups.setdefault(int(found.group(1)), {}).setdefault(found.group(2), []).append(name)
    return groups


def cell_of(master):
    return master[:-len(FLAVOUR)] if master.endswith(FLAVOUR) else None


def centre(entry, sizes):
    master, status, x, y, orient = entry
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2.0, y + height / 2.0


def check_groups(report, groups, components):
    incomplete = []
    wrong = []
    for group, kinds in sorted(groups.items()):
        for kind, cells, count in GROUP:
            names = kinds.get(kind, [])
            if len(names) != count:
                incomplete.append(f"g{group:02d} has {len(names)} {kind}, needs {count}")
            allowed = cells if isinstance(cells, tuple) else (cells,)
            for name in names:
                if cell_of(components[name][0]) not in allowed:
                    wrong.append(f"{name} is {components[name][0]}")
        for kind in kinds:
            if kind not in {entry[0] for entry in GROUP}:
                wrong.append(f"g{group:02d} holds an unknown kind {kind}")
    numbers = sorted(groups)
    if numbers != list(range(len(numbers))):
        missing = sorted(set(range(max(numbers) + 1)) - set(numbers)) if numbers else []
        incomplete.append(f"groups numbered {numbers[0] if numbers else '-'} to {numbers[-1] if numbers else '-'}, missing {missing}")
    report.result(not incomplete and not wrong, "group contents",
                  "; ".join((incomplete + wrong)[:6]) if incomplete or wrong else
                  f"{len(groups)} groups, each complete, every cell LVT")


def check_ties(report, groups, components, nets, directions, before_tree, used):
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    loose = []
    loaded = []
    clocks = []
    for group, kinds in sorted(groups.items()):
        ties = {name for kind in TIES for name in kinds.get(kind, [])}
        for kind, names in kinds.items():
            for name in names:
                master = components[name][0]
                for pin, direction in sorted(directions.get(master, {}).items()):
                    net = pin_net.get((name, pin))
                    if name in used and pin != "CLK":
                        continue
                    if direction == "OUTPUT":
                        if kind in TIES:
                            continue
                        if net is not None and len(nets[net]) > 1:
                            loaded.append(f"{name}/{pin} drives {net}")
                    elif direction == "INPUT" and pin == "CLK":
                        if net is None:
                            clocks.append(f"{name}/CLK is open")
                            continue
                        if before_tree:
                            if net != "core_clk":
                                clocks.append(f"{name}/CLK on {net}, not on core_clk")
                            continue
                        drivers = [(instance, other) for instance, other in nets[net]
                                   if other in ("Y", "GCLK") and instance != name]
                        if len(drivers) != 1 or not re.match(r"^(BUF|ICG)", components[drivers[0][0]][0]):
                            clocks.append(f"{name}/CLK on {net}, driven by {drivers}")
                    elif direction == "INPUT":
                        if net is None:
                            loose.append(f"{name}/{pin} is not tied")
                            continue
                        drivers = [instance for instance, other in nets[net] if other in ("L", "H")]
                        if len(drivers) != 1 or drivers[0] not in ties:
                            loose.append(f"{name}/{pin} on {net}, not a tie of its group")
    unused = "unused " if used else ""
    report.result(not loose, "inputs tied", "; ".join(loose[:6]) if loose else
                  f"every input but the clock of every {unused}spare on a tie cell of its own group")
    report.result(not loaded, "outputs open", "; ".join(loaded[:6]) if loaded else
                  f"no {unused}spare output drives a net")
    report.result(not clocks, "flop clocks", "; ".join(clocks[:6]) if clocks else
                  "every spare flop's clock on core_clk, before the tree" if before_tree else
                  "every spare flop's clock on a tree leaf")


def check_coverage(report, groups, components, sizes, limit, used):
    complete = []
    for group, kinds in sorted(groups.items()):
        if any(name in used for names in kinds.values() for name in names):
            continue
        if all(len(kinds.get(kind, [])) == count for kind, _, count in GROUP):
            points = [centre(components[name], sizes) for names in kinds.values() for name in names]
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            complete.append(((min(xs) + max(xs)) / 2.0, (min(ys) + max(ys)) / 2.0))
    if not complete:
        report.result(False, "coverage", "no complete group")
        return
    worst = (0.0, None)
    far = 0
    logic = 0
    for name, entry in components.items():
        master = entry[0]
        if name.startswith(PREFIX) or PHYSICAL.match(master) or master not in sizes or entry[2] is None:
            continue
        if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")):
            continue
        logic += 1
        x, y = centre(entry, sizes)
        distance = min(math.hypot(x - gx, y - gy) for gx, gy in complete)
        if distance > limit:
            far += 1
        if distance > worst[0]:
            worst = (distance, name)
    detail = (f"{logic} logic cells, farthest {worst[0]:.2f} um from a complete group ({worst[1]}), "
              f"{far} beyond {limit:g} um")
    if used:
        # Groups that gave cells to an ECO are no longer complete, so the
        # figure after use is reported against the limit, not held to it.
        print(f"NOTE  coverage after use: {len(complete)} complete groups, {detail}")
    else:
        report.result(far == 0, "coverage", detail)


def check_share(report, components, sizes, low, high):
    spare = 0.0
    total = 0.0
    for name, entry in components.items():
        master = entry[0]
        if PHYSICAL.match(master) or master not in sizes:
            continue
        if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")):
            continue
        width, height = sizes[master]
        total += width * height
        if name.startswith(PREFIX):
            spare += width * height
    share = 100.0 * spare / total if total else 0.0
    report.result(low <= share <= high, "area share",
                  f"{spare:.2f} of {total:.1f} um2 of standard cells, {share:.2f}% (bounds {low:g} to {high:g}%)")


def check_unchanged(report, placed, final):
    before = {name: entry for name, entry in placed.items() if name.startswith(PREFIX)}
    after = {name: entry for name, entry in final.items() if name.startswith(PREFIX)}
    changes = []
    for name in sorted(set(before) | set(after)):
        if name not in after:
            changes.append(f"{name} removed")
        elif name not in before:
            changes.append(f"{name} added")
        elif before[name][0] != after[name][0]:
            changes.append(f"{name} resized from {before[name][0]} to {after[name][0]}")
        elif before[name][2:] != after[name][2:]:
            changes.append(f"{name} moved from {before[name][2:]} to {after[name][2:]}")
    report.result(not changes and before, "unchanged since placement",
                  "; ".join(changes[:6]) if changes else
                  f"{len(after)} spares with the cells, places and orientations of placement")


def read_used(path):
    """The ECO's use list as name: (master, function, {pin: net})."""
    used = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 6 or not fields[0].startswith(PREFIX):
                raise LayoutError(f"{path}:{number}: unread line")
            pins = {}
            for field in fields[4:-1]:
                if "=" not in field:
                    raise LayoutError(f"{path}:{number}: unread pin {field}")
                pin, net = field.split("=", 1)
                pins[pin] = unescape(net)
            used[fields[0]] = (fields[1], fields[3], pins)
    if not used:
        raise LayoutError(f"{path}: no used spare")
    return used


def check_used(report, used, components, nets, directions):
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    wrong = []
    for name, (master, function, pins) in sorted(used.items()):
        if name not in components:
            wrong.append(f"{name} is not in the layout")
            continue
        if components[name][0] != master:
            wrong.append(f"{name} is {components[name][0]}, the list has {master}")
        for pin, direction in sorted(directions.get(master, {}).items()):
            net = pin_net.get((name, pin))
            listed = pins.get(pin, "-")
            if (net or "-") != listed:
                wrong.append(f"{name}/{pin} on {net or 'no net'}, the list has {listed}")
            elif net is not None and direction == "INPUT" and re.match(r"^spare_g\d+_tie_", net):
                wrong.append(f"{name}/{pin} is still on its tie {net}")
            elif net is not None and direction == "OUTPUT" and len(nets[net]) < 2:
                wrong.append(f"{name}/{pin} drives no cell")
    report.result(not wrong, "used spares", "; ".join(wrong[:6]) if wrong else
                  f"{len(used)} spares connected as the ECO's list has them, none on a tie")


# =============================================================================
# List
# =============================================================================

def write_list(path, design, source, groups, components, nets, used):
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    with open(path, "w") as listing:
        listing.write(f"# {design} spare cells, written by scripts/spare_check.py from the final DEF\n")
        listing.write(f"# source {source}\n")
        if used:
            listing.write("# name cell group x_um y_um orient tie_net, and for a used spare its function and pin=net\n")
        else:
            listing.write("# name cell group x_um y_um orient tie_net\n")
        for group, kinds in sorted(groups.items()):
            for kind, _, _ in GROUP:
                for name in sorted(kinds.get(kind, [])):
                    master, status, x, y, orient = components[name]
                    if kind == "tielo":
                        tie = pin_net.get((name, "L"), "-")
                    elif kind == "tiehi":
                        tie = pin_net.get((name, "H"), "-")
                    else:
                        tie = sorted({net for (instance, pin), net in pin_net.items()
                                      if instance == name and pin != "CLK"} or {"-"})[0]
                    if name in used:
                        _, function, pins = used[name]
                        connections = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
                        listing.write(f"{name} {master} g{group:02d} {x:.3f} {y:.3f} {orient} - used {function} {connections}\n")
                    else:
                        listing.write(f"{name} {master} g{group:02d} {x:.3f} {y:.3f} {orient} {tie}\n")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups of a layout.")
    parser.add_argument("final", help="final DEF")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--distance", type=float, default=15.0, help="farthest logic cell from a group, um")
    parser.add_argument("--share", type=float, nargs=2, default=(0.5, 2.0), help="bounds of the area share, %%")
    parser.add_argument("--list", help="spare list to write")
    parser.add_argument("--design", default="kingcup_obmc", help="block named in the list's first line")
    parser.add_argument("--used", help="use list of an ECO: these spares are checked against it")
    parser.add_argument("--before-tree", action="store_true",
                        help="a placed design: the flops' clocks are still on core_clk")
    arguments = parser.parse_args()

    try:
        sizes, directions = read_lef(arguments.lef)
        final, nets = read_def(arguments.final)
        placed, _ = read_def(arguments.placed)
        groups = spare_groups(final)
        used = read_used(arguments.used) if arguments.used else {}
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"spare_check: {error}", file=sys.stderr)
        return 1
    if not groups:
        print(f"FAIL  group contents: {arguments.final} holds no spare")
        return 1
    unknown = sorted({entry[0] for entry in final.values() if entry[0] not in sizes})
    if unknown:
        print(f"spare_check: no LEF size for {', '.join(unknown[:5])}", file=sys.stderr)
        return 1

    report = Report()
    print(arguments.final)
    check_groups(report, groups, final)
    check_ties(report, groups, final, nets, directions, arguments.before_tree, used)
    if used:
        check_used(report, used, final, nets, directions)
    check_coverage(report, groups, final, sizes, arguments.distance, used)
    check_share(report, final, sizes, *arguments.share)
    check_unchanged(report, placed, final)
    if arguments.list:
        write_list(arguments.list, arguments.design, arguments.final, groups, final, nets, used)
        print(f"spare list {arguments.list}")
    print(f"spare_check: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
