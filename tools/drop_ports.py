#!/usr/bin/env python3
# ==============================================================================
# drop_ports.py : turn top-level output ports of a netlist into wires
# ==============================================================================

import re
import sys


def main():
    names = set(sys.argv[1:])
    text = sys.stdin.read()

    # Port list of the first module
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit("drop_ports: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = names - set(ports)
    if missing:
        sys.exit("drop_ports: no port " + " ".join(sorted(missing)))
    kept = ",\n    ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Declarations
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            sys.exit("drop_ports: no plain output declaration of " + name)

    sys.stdout.write(text)


if __name__ == "__main__":
    main()
