#!/usr/bin/env python3
# =============================================================================
# def_splice.py : routes of some nets from one DEF into another
# =============================================================================

import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")
PIN = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")


def net_entries(lines):
    """NETS entries as name: (first line index, last line index)."""
    entries = {}
    inside = False
    current = None
    start = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        found = NET_START.match(line)
        if found and current is None:
            current = found.group(1)
            start = index
        if current is not None and line.rstrip().endswith(";"):
            entries[current] = (start, index)
            current = None
    if current is not None:
        raise ValueError(f"net {current} has no end")
    return entries


def pins(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1])
    text = text.split("+", 1)[0]
    return sorted(PIN.findall(text))


def main():
    parser = argparse.ArgumentParser(description="Take the routes of the listed nets from a routed DEF.")
    parser.add_argument("base", help="DEF whose listed nets are replaced")
    parser.add_argument("routed", help="DEF that holds the listed nets' routes")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.base) as handle:
        base = handle.readlines()
    with open(arguments.routed) as handle:
        routed = handle.readlines()
    with open(arguments.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]

    try:
        base_entries = net_entries(base)
        routed_entries = net_entries(routed)
    except ValueError as error:
        print(f"def_splice: {error}", file=sys.stderr)
        return 1

    replacements = {}
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in base_entries else escaped
        if key not in base_entries:
            print(f"def_splice: {name} is not a net of {arguments.base}", file=sys.stderr)
            return 1
        if key not in routed_entries:
            print(f"def_splice: {name} is not a net of {arguments.routed}", file=sys.stderr)
            return 1
        if pins(base, base_entries[key]) != pins(routed, routed_entries[key]):
            print(f"def_splice: {name} connects other pins in the two files", file=sys.stderr)
            return 1
        first, last = routed_entries[key]
        if not any("ROUTED" in line for line in routed[first:last + 1]) and len(pins(base, base_entries[key])) > 1:
            print(f"def_splice: {name} has no route in {arguments.routed}", file=sys.stderr)
            return 1
        replacements[base_entries[key][0]] = (base_entries[key][1], routed[first:last + 1])

    with open(arguments.output, "w") as handle:
        index = 0
        while index < len(base):
            if index in replacements:
                last, new_lines = replacements[index]
                handle.writelines(new_lines)
                index = last + 1
            else:
                handle.write(base[index])
                index += 1
    print(f"def_splice: {len(replacements)} nets taken from {arguments.routed} into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
