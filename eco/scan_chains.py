#!/usr/bin/env python3
"""Scan description for eco/apply.tcl: the chains as a Tcl list, and the
description again with the new flops inserted."""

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
    elif mode == "insert":
        chains = {chain["name"]: chain for chain in description["chains"]}
        for line in open(sys.argv[3]):
            chain_name, flop, before = line.rstrip("\n").split(" ")
            cells = chains[chain_name]["cells"]
            cells.insert(cells.index(before), flop)
            chains[chain_name]["length"] = len(cells)
        with open(sys.argv[4], "w") as out:
            json.dump(description, out, indent=1)
            out.write("\n")
    else:
        sys.exit(f"scan_chains: unknown mode {mode}")


if __name__ == "__main__":
    main()
