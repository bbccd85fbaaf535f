#!/usr/bin/env python3
# =============================================================================
# cells_by_unit.py : cells and cell area of each design unit
# =============================================================================
#
# Reads flat gate-level netlists and the Liberty files of their cells. A
# register, clock gate or macro belongs to the unit of its instance path: the
# path without its last name and generate indices, cut to two module levels,
# where a generate scope (g_...) is not a level. A clock gate that synthesis
# added, with no path of its own, takes the unit of the first register by
# name that it clocks.
#
# Every other cell takes the unit of the register, clock gate or macro input
# that it is nearest to by logic depth, walking backwards from all of those
# inputs at once; a cell at equal depth from several goes to the input that
# comes first by instance and pin name. Cells that reach no such input but
# an output port go to "ports", cells that reach neither to "unread".
#
# Buffers count inverters too, and logic counts ties. Macros are counted
# apart from the units.

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][\w$]*|\d*'[bBoOdDhH]\w+|\d+|\S", re.S)
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)$")
CONSTANT = re.compile(r"^\d*'[bBoOdDhH]\w+$")
LIBERTY = re.compile(
    r"^\s*(cell|pin|bus|area|direction|clock|clock_gating_integrated_cell|ff|latch|memory)"
    r"\s*[(:]\s*\"?([^\")\s;]*)", re.M)
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
KINDS = ("flops", "clock gates", "buffers", "logic")
FIGURES = KINDS + ("cells", "area")

# Small top-level modules share one row
TOP_UNITS = {"", "u_core_reset_sync", "u_cfg_reset_sync", "u_cfg_clock_gate"}


class NetlistError(Exception):
    pass


# =============================================================================
# Liberty
# =============================================================================

def read_libraries(paths):
    """Cell name: area, kind and pins by direction."""
    cells = {}
    for path in paths:
        with open(path) as library:
            text = library.read()
        cell = pin = None
        for keyword, value in LIBERTY.findall(text):
            if keyword == "cell":
                cell = cells[value] = {"area": 0.0, "kind": "buffers" if BUFFER.match(value) else "logic",
                                       "inputs": set(), "outputs": set(), "clocks": set()}
            elif cell is None:
                continue
            elif keyword == "area":
                cell["area"] = float(value)
            elif keyword in ("pin", "bus"):
                pin = value
            elif keyword == "direction" and value in ("input", "output"):
                cell[value + "s"].add(pin)
            elif keyword == "clock" and value == "true":
                cell["clocks"].add(pin)
            elif keyword in ("ff", "latch"):
                cell["kind"] = "flops"
            elif keyword == "clock_gating_integrated_cell":
                cell["kind"] = "clock gates"
            elif keyword == "memory":
                cell["kind"] = "macros"
    if not cells:
        raise NetlistError("no cells in the Liberty files")
    for cell in cells.values():
        cell["data"] = cell["inputs"] - cell["clocks"]
        cell["pins"] = cell["inputs"] | cell["outputs"]
    return cells


# =============================================================================
# Netlist
# =============================================================================

class Tokens:
    def __init__(self, path):
        with open(path) as netlist:
            self.text = netlist.read()
        self.path = path
        self.words = []
        self.offsets = []
        for match in TOKEN.finditer(self.text):
            if not match.group().startswith(("/*", "//")):
                self.words.append(match.group())
                self.offsets.append(match.start())
        self.position = 0

    def fail(self, message):
        offset = self.offsets[self.position - 1] if self.position else 0
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position == len(self.words):
            self.fail("the netlist ends before endmodule")
        return self.words[self.position]

    def take(self, *expected):
        word = self.peek()
        self.position += 1
        if expected and word not in expected:
            self.fail(f"expected {' or '.join(expected)}, found {word}")
        return word

    def name(self):
        word = self.take()
        if not IDENTIFIER.match(word):
            self.fail(f"expected a name, found {word}")
        return word.lstrip("\\")

    def number(self):
        word = self.take()
        if not word.isdigit():
            self.fail(f"expected a number, found {word}")
        return int(word)

    def net(self):
        """One net of a connection, or None for a constant."""
        if CONSTANT.match(self.peek()):
            self.take()
            return None
        name = self.name()
        if self.peek() == "[":
            self.take()
            name += f"[{self.number()}]"
            self.take("]")
        return name


def read_netlist(path, library):
    """Instances as name: (cell, [(pin, net)]), and the output port nets."""
    tokens = Tokens(path)
    tokens.take("module")
    tokens.name()
    while tokens.take() != ";":
        pass
    instances = {}
    outputs = []
    while True:
        word = tokens.take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            bits = [""]
            if tokens.peek() == "[":
                tokens.take()
                high = tokens.number()
                tokens.take(":")
                low = tokens.number()
                tokens.take("]")
                bits = [f"[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            while True:
                name = tokens.name()
                if word == "output":
                    outputs.extend(name + bit for bit in bits)
                if tokens.take(",", ";") == ";":
                    break
            continue
        if word not in library:
            tokens.fail(f"{word} is neither a declaration nor a cell of the Liberty files")
        cell = library[word]
        name = tokens.name()
        if name in instances:
            tokens.fail(f"instance {name} appears twice")
        pins = []
        tokens.take("(")
        while tokens.take(".", ")") == ".":
            pin = tokens.name()
            if pin not in cell["pins"]:
                tokens.fail(f"{word} has no pin {pin}")
            tokens.take("(")
            if tokens.peek() == "{":
                tokens.take()
                pins.append((pin, tokens.net()))
                while tokens.take(",", "}") == ",":
                    pins.append((pin, tokens.net()))
            elif tokens.peek() != ")":
                pins.append((pin, tokens.net()))
            tokens.take(")")
            if tokens.peek() == ",":
                tokens.take()
        tokens.take(";")
        instances[name] = (word, [(pin, net) for pin, net in pins if net is not None])
    if tokens.position != len(tokens.words):
        tokens.fail("text after endmodule")
    if not instances:
        raise NetlistError(f"{path}: no cell instances")
    return instances, outputs


# =============================================================================
# Units
# =============================================================================

def unit_of_path(name):
    kept = []
    levels = 0
    # Synthesis suffixes start at $
    for scope in name.split("$")[0].split(".")[:-1]:
        if levels == 2:
            break
        kept.append(re.sub(r"\[\d+\]", "", scope))
        levels += not scope.startswith("g_")
    unit = ".".join(kept)
    return "top" if unit in TOP_UNITS else unit


def assign_units(instances, outputs, library):
    """Unit of every instance, by the rules above."""
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins:
            if pin in library[cell]["outputs"]:
                driver[net] = name

    unit = {}
    added_gates = []
    clocked = collections.defaultdict(list)
    for name in sorted(instances):
        cell, pins = instances[name]
        kind = library[cell]["kind"]
        if kind == "clock gates" and "." not in name:
            added_gates.append(name)
        elif kind in ("flops", "clock gates", "macros"):
            unit[name] = unit_of_path(name)
        for pin, net in pins:
            if pin in library[cell]["clocks"] and net in driver:
                clocked[driver[net]].append(name)
    for gate in added_gates:
        registers = [name for name in clocked[gate] if name in unit]
        if not registers:
            raise NetlistError(f"clock gate {gate} clocks no register with a path")
        unit[gate] = unit[registers[0]]

    def walk(starts):
        queue = collections.deque()
        for net, owner in starts:
            if net in driver and driver[net] not in unit:
                unit[driver[net]] = owner
                queue.append(driver[net])
        while queue:
            name = queue.popleft()
            cell, pins = instances[name]
            for pin, net in sorted(pins):
                if pin in library[cell]["inputs"] and net in driver and driver[net] not in unit:
                    unit[driver[net]] = unit[name]
                    queue.append(driver[net])

    walk([(net, unit[name]) for name in sorted(unit)
          for pin, net in sorted(instances[name][1]) if pin in library[instances[name][0]]["data"]])
    walk([(net, "ports") for net in sorted(outputs)])
    return {name: unit.get(name, "unread") for name in instances}


def tally(path, library):
    """Figures of each unit, and of the macros apart."""
    instances, outputs = read_netlist(path, library)
    units = assign_units(instances, outputs, library)
    table = {unit: dict.fromkeys(FIGURES, 0) for unit in ("ports", "unread")}
    macros = dict.fromkeys(FIGURES, 0)
    for name, (cell, _) in instances.items():
        kind = library[cell]["kind"]
        row = macros if kind == "macros" else table.setdefault(units[name], dict.fromkeys(FIGURES, 0))
        if kind != "macros":
            row[kind] += 1
        row["cells"] += 1
        row["area"] += library[cell]["area"]
    return table, macros


# =============================================================================
# Report
# =============================================================================

def ordered(units):
    """Units by name, then ports and unread."""
    return sorted(units, key=lambda unit: (unit in ("ports", "unread"), unit == "unread", unit))


def total(table):
    return {figure: sum(row[figure] for row in table.values()) for figure in FIGURES}


def print_table(path, table, macros):
    line = "{:<26} {:>7} {:>7} {:>7} {:>8} {:>7} {:>11}"
    print(path)
    print(line.format("unit", "cells", "flops", "gates", "buffers", "logic", "area (um2)"))
    for label, row in [(unit, table[unit]) for unit in ordered(table)] + [("standard cells", total(table))]:
        print(line.format(label, row["cells"], *(row[kind] for kind in KINDS), f"{row['area']:.2f}"))
    print(line.format("macros", macros["cells"], "", "", "", "", f"{macros['area']:.2f}"))


def print_comparison(before, after):
    (old_path, old, old_macros), (new_path, new, new_macros) = before, after
    line = "{:<26} {:>7} {:>7} {:>7} {:>10} {:>10} {:>9}   {:>6} {:>6} {:>8} {:>6}"
    print(f"before: {old_path}")
    print(f"after:  {new_path}")
    print(f"{'':<26} {'cells':^23} {'area (um2)':^31}   {'change by kind':^29}".rstrip())
    print(line.format("unit", "before", "after", "change", "before", "after", "change",
                      "flops", "gates", "buffers", "logic"))
    empty = dict.fromkeys(FIGURES, 0)
    rows = [(unit, old.get(unit, empty), new.get(unit, empty)) for unit in ordered(set(old) | set(new))]
    rows += [("standard cells", total(old), total(new)), ("macros", old_macros, new_macros)]
    for label, first, second in rows:
        print(line.format(label, first["cells"], second["cells"], f"{second['cells'] - first['cells']:+d}",
                          f"{first['area']:.2f}", f"{second['area']:.2f}", f"{second['area'] - first['area']:+.2f}",
                          *(f"{second[kind] - first[kind]:+d}" for kind in KINDS)))


def main():
    parser = argparse.ArgumentParser(description="Count the cells and cell area of each unit of a netlist.")
    parser.add_argument("netlists", nargs="*", help="flat gate-level netlists")
    parser.add_argument("--lib", action="append", required=True, help="a Liberty file of the cells, repeated")
    parser.add_argument("--before", help="netlist to compare from")
    parser.add_argument("--after", help="netlist to compare to")
    arguments = parser.parse_args()
    if bool(arguments.before) != bool(arguments.after) or bool(arguments.netlists) == bool(arguments.before):
        parser.error("give either netlists or both --before and --after")

    # Every netlist is read before anything is printed
    try:
        library = read_libraries(arguments.lib)
        paths = [arguments.before, arguments.after] if arguments.before else arguments.netlists
        tallies = [(path, *tally(path, library)) for path in paths]
    except (NetlistError, OSError) as error:
        print(f"cells_by_unit: {error}", file=sys.stderr)
        return 1
    if arguments.before:
        print_comparison(*tallies)
    else:
        for index, figures in enumerate(tallies):
            if index:
                print()
            print_table(*figures)
    return 0


if __name__ == "__main__":
    sys.exit(main())
