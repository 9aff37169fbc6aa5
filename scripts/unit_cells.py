#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py : cells and area by unit of a flat netlist
# ==============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^  ([A-Za-z_][\w$]*) (\\\S+|[A-Za-z_][\w$]*)\s+\($")
INSTANCE_END = re.compile(r"^  \);$")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;?\s*$")
FLOP = re.compile(r"^\s*ff\s*\(")
MEMORY = re.compile(r"^\s*memory\s*\(")

# Units whose parts get rows of their own, and instances grouped under one row.
# Anything without a path is logic that synthesis left between the units.
GROUPS = [
    (re.compile(r"^u_packet\.u_(in|out)_fifo\."), "FIFOs (u_in_fifo, u_out_fifo)"),
    (re.compile(r"^u_cg_"), "regional clock gates (u_cg_*)"),
    (re.compile(r"^u_clkmux_"), "clock multiplexers (u_clkmux_*)"),
]
BETWEEN = "between the units (top level)"

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path, help="flat netlist whose generated cell names carry their unit's path")
parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="Liberty files of every cell used")
parser.add_argument("--cells", type=int, help="instance count that the table must add up to, macros included")
parser.add_argument("--area", type=float, help="area in um2 that the table must add up to, macros included")
parser.add_argument("--detail", action="append", default=[], metavar="UNIT", help="a further table of UNIT's parts")
args = parser.parse_args()


def open_text(path):
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


# Liberty
areas = {}
flops = set()
macros = set()
for path in args.liberty:
    if not path.is_file():
        sys.exit(f"{path}: missing")
    name = None
    with open_text(path) as text:
        for line in text:
            match = CELL.match(line)
            if match:
                name = match[1]
                continue
            if name is None:
                continue
            match = AREA.match(line)
            if match and name not in areas:
                areas[name] = float(match[1])
            elif FLOP.match(line):
                flops.add(name)
            elif MEMORY.match(line):
                macros.add(name)

# Netlist
modules = 0
instances = []
ends = 0
with open_text(args.netlist) as text:
    for line in text:
        line = line.rstrip("\n")
        if line.startswith("module "):
            modules += 1
        match = INSTANCE.match(line)
        if match:
            instances.append((match[1], match[2].lstrip("\\")))
        elif INSTANCE_END.match(line):
            ends += 1

if modules != 1:
    sys.exit(f"{args.netlist}: {modules} modules, expected one flat module")
if not instances or ends != len(instances):
    sys.exit(f"{args.netlist}: {len(instances)} instances read, {ends} instance ends")
if not any(re.search(r"\._\d+_$", name) for _, name in instances):
    sys.exit(f"{args.netlist}: no generated cell name carries a unit path")
unknown = sorted({cell for cell, _ in instances if cell not in areas})
if unknown:
    sys.exit(f"{args.netlist}: cells without Liberty area: {' '.join(unknown[:10])}")

# Units
def unit_of(name):
    for pattern, group in GROUPS:
        if pattern.match(name):
            return group
    return name.split(".", 1)[0] if "." in name else BETWEEN


def part_of(name):
    levels = name.split(".")
    if len(levels) < 3:
        return levels[0] + " (own logic)"
    return levels[0] + "." + re.sub(r"\[\d+\]", "[*]", levels[1])


def tally(label_of, selected):
    rows = {}
    for cell, name in selected:
        row = rows.setdefault(label_of(name), {"cells": 0, "flops": 0, "area": 0.0, "macros": 0, "macro_area": 0.0})
        if cell in macros:
            row["macros"] += 1
            row["macro_area"] += areas[cell]
            continue
        row["cells"] += 1
        row["flops"] += cell in flops
        row["area"] += areas[cell]
    total = {key: sum(row[key] for row in rows.values()) for key in ("cells", "flops", "area", "macros", "macro_area")}
    return rows, total


def print_table(heading, rows, total):
    width = max(len(label) for label in list(rows) + [heading])
    print(f"{heading:<{width}}  {'cells':>7}  {'flip-flops':>10}  {'area um2':>9}  {'cells %':>7}  {'macros':>6}")
    for label, row in sorted(rows.items(), key=lambda item: (item[0] == BETWEEN, -item[1]["cells"], item[0])):
        share = 100.0 * row["cells"] / total["cells"] if total["cells"] else 0.0
        print(f"{label:<{width}}  {row['cells']:>7,}  {row['flops']:>10,}  {row['area']:>9,.1f}  {share:>7.1f}  "
              f"{row['macros']:>6}")
    print(f"{'total':<{width}}  {total['cells']:>7,}  {total['flops']:>10,}  {total['area']:>9,.1f}  "
          f"{100.0:>7.1f}  {total['macros']:>6}")


rows, total = tally(unit_of, instances)
print_table("unit", rows, total)
print(f"macro area {total['macro_area']:,.1f} um2")

for unit in args.detail:
    selected = [(cell, name) for cell, name in instances if name.startswith(unit + ".")]
    if not selected:
        sys.exit(f"{args.netlist}: no cells in {unit}")
    print()
    print_table(f"parts of {unit}", *tally(part_of, selected))

# Totals against synthesis
failures = []
if args.cells is not None and total["cells"] + total["macros"] != args.cells:
    failures.append(f"{total['cells'] + total['macros']} instances, synthesis reports {args.cells}")
if args.area is not None and abs(total["area"] + total["macro_area"] - args.area) > 0.05:
    failures.append(f"area {total['area'] + total['macro_area']:.3f} um2, synthesis reports {args.area:.3f}")

for failure in failures:
    print("FAIL " + failure)
sys.exit(1 if failures else 0)
