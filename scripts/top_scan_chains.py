#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top_scan_chains.py
# Chain lengths and inversions of the top for the scan bench
# ----------------------------------------------------------------------------
"""Usage: top_scan_chains.py --netlist FILE --chains FILE --block CELL=FILE.. --out FILE

Counts each chain of the top from its stitching report, where an entry
INSTANCE/scan_in[k] stands for chain k of a hardened block, whose length
comes from that block's own report (CELL names the block's module, which
the netlist gives for each instance). Each flop stores the complement of its
scan input, so a chain of odd length passes its input inverted. FILE gets
each chain's length and inversion as the scan bench's plusargs. A flop that
the netlist lacks, a block chain that is missing or passed twice, a gap in a
chain or an unreadable report fails.
"""

import argparse
import collections
import re
import sys

from scan_shift import chain_lengths

BLOCK_ENTRY = re.compile(r"^(\S+)/scan_in\[(\d+)\]$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def instance_cells(netlist):
    with open(netlist) as handle:
        text = handle.read()
    cells = {}
    for cell, name in INSTANCE.findall(text):
        cells[name[1:] if name.startswith("\\") else name] = cell
    return cells


def top_chains(path, cells, blocks):
    """Per chain, its length in flops and the block chains it passes."""
    entries = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: not a chain, position and instance")
            entries[int(fields[0])].append((int(fields[1]), fields[2]))
    if not entries:
        raise ValueError(f"{path}: no chains")

    lengths = []
    passed = []
    used = collections.Counter()
    for chain in range(max(entries) + 1):
        length = 0
        through = []
        for position, (index, name) in enumerate(sorted(entries[chain])):
            if index != position:
                raise ValueError(f"{path}: chain {chain} has no position {position}")
            match = BLOCK_ENTRY.match(name)
            if not match:
                if name not in cells:
                    raise ValueError(f"{path}: chain {chain} flop {name} is not in the netlist")
                length += 1
                continue
            instance, block_chain = match.group(1), int(match.group(2))
            cell = cells.get(instance)
            if cell not in blocks:
                raise ValueError(f"{path}: chain {chain} enters {instance}, a {cell}, with no stitching report")
            if block_chain >= len(blocks[cell]):
                raise ValueError(f"{path}: {instance} has no chain {block_chain}")
            length += blocks[cell][block_chain]
            through.append(f"{instance}/{block_chain}")
            used[(instance, block_chain)] += 1
        lengths.append(length)
        passed.append(through)

    # Every chain of every block instance is passed exactly once
    for instance, cell in sorted(cells.items()):
        if cell not in blocks:
            continue
        for block_chain in range(len(blocks[cell])):
            if used[(instance, block_chain)] != 1:
                raise ValueError(f"chain {block_chain} of {instance} is passed {used[(instance, block_chain)]} times")
    return lengths, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        blocks = {}
        for block in arguments.block:
            cell, _, path = block.partition("=")
            blocks[cell] = chain_lengths(path)
        lengths, passed = top_chains(arguments.chains, instance_cells(arguments.netlist), blocks)
    except (OSError, ValueError) as error:
        print(f"top_scan_chains: FAIL, cannot count the chains: {error}")
        return 1

    with open(arguments.out, "w") as handle:
        for chain, length in enumerate(lengths):
            handle.write(f"+length{chain}={length}\n+inverted{chain}={length % 2}\n")
    for chain, (length, through) in enumerate(zip(lengths, passed)):
        print(f"top_scan_chains: chain {chain}: {length} flops, through {' '.join(through) or 'no block chain'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
