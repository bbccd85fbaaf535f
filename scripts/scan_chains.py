#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : chain lengths from the chain list as plusargs
# =============================================================================

import argparse
import re
import sys

HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (core|cfg) (\d+)$")
FLOP = re.compile(r"^\S+$")


class ChainError(Exception):
    pass


def read_chains(path):
    chains = {}
    current = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            header = HEADER.match(text)
            if header:
                index, scan_in, scan_out, domain, length = header.groups()
                if not index == scan_in == scan_out:
                    raise ChainError(f"{path}:{number}: chain {index} is not on its own ports")
                if int(index) in chains:
                    raise ChainError(f"{path}:{number}: chain {index} listed twice")
                current = {"domain": domain, "length": int(length), "flops": []}
                chains[int(index)] = current
            elif current is not None and FLOP.match(text):
                current["flops"].append(text)
            else:
                raise ChainError(f"{path}:{number}: line not understood: {text[:60]}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Check the scan chain list and write its lengths as plusargs.")
    parser.add_argument("chain_list")
    parser.add_argument("--chains", type=int, required=True, help="number of scan ports")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chain_list)
        if sorted(chains) != list(range(arguments.chains)):
            raise ChainError(f"{arguments.chain_list}: chains {sorted(chains)} listed, "
                             f"expected 0 to {arguments.chains - 1}")
        for index, chain in sorted(chains.items()):
            if chain["length"] == 0 or len(chain["flops"]) != chain["length"]:
                raise ChainError(f"{arguments.chain_list}: chain {index} gives {chain['length']} flops "
                                 f"and lists {len(chain['flops'])}")
    except (ChainError, OSError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as output:
        for index, chain in sorted(chains.items()):
            output.write(f"+chain_length_{index}={chain['length']}\n")

    lengths = [chain["length"] for chain in chains.values()]
    domains = {domain: sum(1 for chain in chains.values() if chain["domain"] == domain)
               for domain in ("core", "cfg")}
    print(f"scan_chains: {len(chains)} chains ({domains['core']} core, {domains['cfg']} cfg), "
          f"{sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
