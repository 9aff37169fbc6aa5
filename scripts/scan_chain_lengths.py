#!/usr/bin/env python3
# ==============================================================================
# scan_chain_lengths.py : chain lengths from the stitched chain list
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^chain (\d+) (\w+) (\d+): (.*)$")
NAME = re.compile(r"\{[^}]*\}|\S+")

parser = argparse.ArgumentParser()
parser.add_argument("listing", type=Path, help="scan_chains.txt of the placement stage")
parser.add_argument("out", type=Path, help="lengths in hex, one line a chain, for $readmemh")
parser.add_argument("--chains", type=int, required=True)
args = parser.parse_args()

# Parse
lengths = {}
for number, line in enumerate(args.listing.read_text().splitlines(), 1):
    if not line.strip():
        continue
    match = LINE.match(line)
    if not match:
        sys.exit(f"{args.listing}:{number}: not a chain line")
    chain, length = int(match[1]), int(match[3])
    members = len(NAME.findall(match[4]))
    if members != length:
        sys.exit(f"{args.listing}:{number}: chain {chain} gives {length} flops and lists {members}")
    if chain in lengths:
        sys.exit(f"{args.listing}:{number}: chain {chain} listed twice")
    lengths[chain] = length

if sorted(lengths) != list(range(args.chains)):
    sys.exit(f"{args.listing}: chains {sorted(lengths)}, expected 0 to {args.chains - 1}")

# Write
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text("".join(f"{lengths[chain]:04x}\n" for chain in range(args.chains)))
print(f"{args.out}: {args.chains} chains, {min(lengths.values())} to {max(lengths.values())} flops")
