#!/usr/bin/env python3
# =============================================================================
# flop_inverters.py : inverters behind flop outputs in a netlist
# =============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.*?);", re.M)
ALIAS = re.compile(r"^(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)$")
OUTPUT = re.compile(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri"}

FLOP = re.compile(r"^(DFF|SDF)")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")


class NetlistError(Exception):
    pass


# =============================================================================
# Reader
# =============================================================================

def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    # A plain copy counts as a reader of its source, anything else is refused.
    aliases = []
    for statement in ASSIGN.findall(text):
        found = ALIAS.match(statement.strip())
        if not found:
            raise NetlistError(f"{path}: assign {statement.strip()} is not a plain copy")
        aliases.append(found.group(2).strip())

    cells = []
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = {pin: (net or "").strip() for pin, net in PIN.findall(body)}
        cells.append((master, name.strip(), pins))
    if not cells:
        raise NetlistError(f"{path}: no cell instances found")

    outputs = set()
    for names in OUTPUT.findall(text):
        outputs.update(name.strip() for name in names.split(","))
    return cells, outputs | set(aliases)


# =============================================================================
# Count
# =============================================================================

ROWS = (
    ("cells", "Cells, macros included"),
    ("flops", "Flops"),
    ("inverters", "Inverters"),
    ("buffers", "Buffers"),
    ("inverters_buffers", "Inverters and buffers"),
    ("flop_inverters", "Flop output inverters"),
    ("sole", "  the only reader of QN"),
    ("shared", "  beside other readers of QN"),
    ("inverted_flops", "Flops read through an inverter"),
)


def count(cells, outputs):
    readers = {}
    for master, _, pins in cells:
        for pin, net in pins.items():
            if net and not (FLOP.match(master) and pin == "QN"):
                readers[net] = readers.get(net, 0) + 1
    for net in outputs:
        readers[net] = readers.get(net, 0) + 1

    flop_nets = {pins["QN"] for master, _, pins in cells if FLOP.match(master) and pins.get("QN")}
    figures = {
        "cells": len(cells),
        "flops": sum(1 for master, _, _ in cells if FLOP.match(master)),
        "inverters": sum(1 for master, _, _ in cells if INVERTER.match(master)),
        "buffers": sum(1 for master, _, _ in cells if BUFFER.match(master)),
        "sole": 0,
        "shared": 0,
    }

    inverted = set()
    for master, _, pins in cells:
        net = pins.get("A")
        if INVERTER.match(master) and net in flop_nets:
            inverted.add(net)
            figures["sole" if readers[net] == 1 else "shared"] += 1

    figures["inverted_flops"] = len(inverted)
    figures["inverters_buffers"] = figures["inverters"] + figures["buffers"]
    figures["flop_inverters"] = figures["sole"] + figures["shared"]
    return figures


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Count the inverters that read flop outputs.")
    parser.add_argument("netlists", nargs="+", help="gate-level netlists")
    arguments = parser.parse_args()

    for path in arguments.netlists:
        try:
            cells, outputs = read_netlist(path)
        except (NetlistError, OSError) as error:
            print(f"flop_inverters: {error}", file=sys.stderr)
            return 1
        figures = count(cells, outputs)

        print(path)
        for key, label in ROWS:
            print(f"  {label:<32} {figures[key]:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
