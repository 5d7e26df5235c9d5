#!/usr/bin/env python3
"""Scan description for eco/apply.tcl: the chains as a Tcl list, and the
description again with the chains in their new order."""

import json
import sys


def tcl_word(text):
    return "{" + text + "}"


def main():
    mode, start = sys.argv[1], sys.argv[2]
    description = json.load(open(start))
    if mode == "tcl":
        with open(sys.argv[3], "w") as out:
            out.write("# written by eco/scan_chains.py\nset eco_chains {\n")
            for chain in description["chains"]:
                cells = " ".join(tcl_word(name) for name in chain["cells"])
                out.write(f"    {{{chain['name']} {chain['clock']} {chain['falling_edge_flops']} {{{cells}}}}}\n")
            out.write("}\n")
    elif mode == "orders":
        chains = {chain["name"]: chain for chain in description["chains"]}
        orders = {name: [] for name in chains}
        for line in open(sys.argv[3]):
            chain_name, flop = line.rstrip("\n").split(" ", 1)
            orders[chain_name].append(flop)
        for name, cells in orders.items():
            chains[name]["cells"] = cells
            chains[name]["length"] = len(cells)
        with open(sys.argv[4], "w") as out:
            json.dump(description, out, indent=1)
            out.write("\n")
    else:
        sys.exit(f"scan_chains: unknown mode {mode}")


if __name__ == "__main__":
    main()
