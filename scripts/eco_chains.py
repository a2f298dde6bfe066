#!/usr/bin/env python3
"""Scan chains of the ECO slice: the base's chains with each new flop after its sibling."""

import re
import sys


def fail(text):
    sys.exit(f"eco_chains: {text}")


def read_chains(path):
    chains = []
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            header = re.match(r"^chain (\d+) (\S+) (\d+) (.*)$", line)
            if header:
                chains.append({"index": int(header[1]), "clock": header[2], "length": int(header[3]),
                               "ports": header[4], "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip())
            elif line.strip():
                fail(f"{path}: unreadable line '{line}'")
    if not chains:
        fail(f"{path}: no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops for {chain['length']}")
    return chains


def read_moves(path):
    pattern = re.compile(r"^chain (\d+) from (\d+) to (\d+) flops, (\S+) after (\S+)$")
    moves = []
    with open(path) as file:
        for line in file:
            if line.startswith("chain "):
                match = pattern.match(line.rstrip("\n"))
                if not match:
                    fail(f"{path}: unreadable chain line '{line.rstrip()}'")
                moves.append((int(match[1]), int(match[2]), int(match[3]), match[4], match[5]))
    return moves


def main():
    if len(sys.argv) != 3:
        fail("give the base's scan_chains.txt and the ECO report")
    chains = read_chains(sys.argv[1])
    moves = read_moves(sys.argv[2])
    if not moves:
        fail(f"{sys.argv[2]} names no chain change")

    by_index = {chain["index"]: chain for chain in chains}
    for index, before, after, flop, sibling in moves:
        chain = by_index.get(index)
        if chain is None:
            fail(f"chain {index} is not in the base")
        if chain["length"] != before or after != before + 1:
            fail(f"chain {index}: the report gives {before} to {after}, the base has {chain['length']}")
        if sibling not in chain["flops"]:
            fail(f"chain {index} has no flop {sibling}")
        if any(flop in other["flops"] for other in chains):
            fail(f"{flop} is already on a chain")
        chain["flops"].insert(chain["flops"].index(sibling) + 1, flop)
        chain["length"] = after

    for chain in chains:
        print(f"chain {chain['index']} {chain['clock']} {chain['length']} {chain['ports']}")
        for flop in chain["flops"]:
            print(f"  {flop}")


if __name__ == "__main__":
    main()
