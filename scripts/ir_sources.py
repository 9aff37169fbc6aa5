#!/usr/bin/env python3
# ==============================================================================
# ir_sources.py : supply feed points at the chip's landing grid
# ==============================================================================

"""Prints the [power] sources table of the sign-off configuration.

The chip grid is assumed to land on the block's M9 straps at points of a
50 um grid. For each supply net and each grid point inside the die, a bump of
that net lands on the net's nearest M9 strap at the grid point's height. Its
16 um pad covers the strap over 16 um, which is modelled by three feed points
8 um apart along the strap.
"""

import re
import sys

PITCH = 50.0
PAD_OFFSETS = (-8.0, 0.0, 8.0)


def straps(def_path):
    found = {}
    net = None
    units = 1000.0
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                stripe = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if stripe and net:
                    x0, y0, x1, y1 = (float(value) / units for value in stripe.groups())
                    found.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    return die, found


def main():
    die, nets = straps(sys.argv[1])
    x_min, y_min, x_max, y_max = die
    if set(nets) != {"VDD", "VSS"}:
        sys.exit(f"expected M9 straps of VDD and VSS, found {sorted(nets)}")
    print("# Feed points at the chip's landing grid, written by scripts/ir_sources.py")
    for net in ("VDD", "VSS"):
        points = []
        y = y_min + PITCH / 2
        while y < y_max:
            x = x_min + PITCH / 2
            while x < x_max:
                strap = min(nets[net], key=lambda item: abs(item[0] - x))
                for offset in PAD_OFFSETS:
                    if strap[1] <= y + offset <= strap[2]:
                        points.append(f'["M9", {strap[0]:.3f}, {y + offset:.3f}]')
                x += PITCH
            y += PITCH
        print(f"sources.{net} = [" + ", ".join(points) + "]")


if __name__ == "__main__":
    main()
