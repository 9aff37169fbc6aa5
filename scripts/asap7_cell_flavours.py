#!/usr/bin/env python3
# ==============================================================================
# asap7_cell_flavours.py : LVT and SLVT cell models from the RVT ones
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MODULE = re.compile(r"^(\s*module\s+)(\w+)_ASAP7_75t_R\b", re.MULTILINE)

parser = argparse.ArgumentParser()
parser.add_argument("kit", type=Path, help="the platform's verilog/stdcell folder")
parser.add_argument("out", type=Path, help="folder for asap7_L.v, asap7_SL.v and cells.f")
args = parser.parse_args()

# Sources
sources = []
for group in GROUPS:
    found = sorted(args.kit.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
    if len(found) != 1:
        sys.exit(f"asap7_cell_flavours: expected one {group} RVT model in {args.kit}, found {len(found)}")
    sources.append(found[0])
sources.append(args.kit / "empty.v")
if not sources[-1].is_file():
    sys.exit(f"asap7_cell_flavours: {sources[-1]} is missing")

# Renamed copies
# The flavours differ from RVT only in threshold voltage, so the logic
# functions are the same. The UDPs sit behind the kit's own include guards
# and are compiled once, whichever file comes first.
args.out.mkdir(parents=True, exist_ok=True)
models = [source.resolve() for source in sources]
for flavour in ("L", "SL"):
    text = []
    count = 0
    for source in sources:
        renamed, hits = MODULE.subn(rf"\g<1>\g<2>_ASAP7_75t_{flavour}", source.read_text())
        text.append(f"// from {source.name}\n{renamed}")
        count += hits
    if count == 0:
        sys.exit(f"asap7_cell_flavours: no RVT modules found in {args.kit}")
    target = args.out / f"asap7_{flavour}.v"
    target.write_text("\n".join(text))
    models.append(target.resolve())
    print(f"{target}: {count} modules")

# File list
(args.out / "cells.f").write_text("".join(f"{model}\n" for model in models))
