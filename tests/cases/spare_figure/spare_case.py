#!/usr/bin/env python3
# ==============================================================================
# spare_case.py : a DEF with the spare groups near one polarization removed
# ==============================================================================

import argparse
import math
import os
import re
import sys
from pathlib import Path

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LEF_FILES = [PLATFORM_DIR / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("R", "L", "SL")]

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*)$")
LOCATION  = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)")
REGISTER  = re.compile(r"^u_imbalance\.g_correction\[([01])\]\.u_correction\.(gain|phase)\[(\d+)\]\$")
GROUP     = re.compile(r"^(spare_\d+)_(tie|lo|\d+_[a-z0-9]+)$")
COPIES    = {"x": "0", "y": "1"}


# ------------------------------------------------------------------------------
# Cell sizes
# ------------------------------------------------------------------------------

def cell_sizes():
    """Width and height of every standard cell, in um."""
    sizes = {}
    for lef in LEF_FILES:
        macro = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# ------------------------------------------------------------------------------
# Components
# ------------------------------------------------------------------------------

def read_components(lines, sizes, dbu):
    """Centre and box of every placed component, in database units."""
    boxes = {}
    inside = False
    statement = ""
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        statement += line.rstrip("\n") + " "
        if not line.rstrip().endswith(";"):
            continue
        match = COMPONENT.match(statement)
        location = LOCATION.search(statement)
        statement = ""
        if not match or not location or match.group(2) not in sizes:
            continue
        width, height = sizes[match.group(2)]
        x, y = int(location.group(1)), int(location.group(2))
        boxes[match.group(1).replace("\\", "")] = (x, y, x + width * dbu, y + height * dbu)
    return boxes


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def register_centroids(boxes):
    points = {"0": [], "1": []}
    for name, box in boxes.items():
        match = REGISTER.match(name)
        if match:
            points[match.group(1)].append(centre(box))
    centroids = {}
    for copy, found in points.items():
        if len(found) != 24:
            sys.exit(f"spare_case: {len(found)} gain and phase registers of g_correction[{copy}], 24 expected")
        centroids[copy] = (sum(x for x, _ in found) / 24, sum(y for _, y in found) / 24)
    return centroids


def group_centres(boxes):
    members = {}
    for name, box in boxes.items():
        match = GROUP.match(name)
        if match:
            members.setdefault(match.group(1), []).append(box)
    if not members:
        sys.exit("spare_case: no spare group in the DEF")
    return {group: ((min(b[0] for b in found) + max(b[2] for b in found)) / 2,
                    (min(b[1] for b in found) + max(b[3] for b in found)) / 2)
            for group, found in members.items()}


# ------------------------------------------------------------------------------
# Copy without the groups
# ------------------------------------------------------------------------------

def write_without(lines, removed, target):
    """The DEF less the removed groups' components and tie nets, with the
    section counts corrected."""
    owner = re.compile(r"^\s*- (\S+)")
    pin = re.compile(r"\( (\S+) \S+ \)")
    kept = []
    section = None
    skipping = False
    dropped = {"COMPONENTS": 0, "NETS": 0}
    for line in lines:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]) and len(words) == 3:
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        match = owner.match(line)
        if section in dropped and match:
            name = match.group(1).replace("\\", "")
            group = GROUP.match(name)
            skipping = bool(group and group.group(1) in removed)
            if skipping:
                dropped[section] += 1
        if skipping:
            if line.rstrip().endswith(";"):
                skipping = False
            continue
        if section in ("NETS", "SPECIALNETS"):
            for reference in pin.findall(line):
                group = GROUP.match(reference.replace("\\", ""))
                if group and group.group(1) in removed:
                    sys.exit(f"spare_case: {reference} is named on a net that stays")
        kept.append(line)
    for index, line in enumerate(kept):
        words = line.split()
        if len(words) == 3 and words[0] in dropped and words[2] == ";":
            kept[index] = f"{words[0]} {int(words[1]) - dropped[words[0]]} ;\n"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(kept))
    return dropped


def main():
    parser = argparse.ArgumentParser(
        description="Copy a DEF without the spare groups near one polarization's correction registers.")
    parser.add_argument("source", type=Path, help="placed or final DEF with spare groups")
    parser.add_argument("target", type=Path, help="DEF to write")
    parser.add_argument("--polarization", choices=sorted(COPIES), default="x")
    parser.add_argument("--radius", type=float, default=40.0, help="um from the register centroid")
    arguments = parser.parse_args()

    lines = arguments.source.read_text().splitlines(keepends=True)
    units = next((line for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        sys.exit("spare_case: no UNITS line in the DEF")
    dbu = int(units.split()[3])
    boxes = read_components(lines, cell_sizes(), dbu)
    centroids = register_centroids(boxes)
    centres = group_centres(boxes)

    # The two centroids lie about 10 um apart, so a group goes only if it is
    # also nearer this polarization's centroid. Otherwise the other
    # polarization loses the same groups and fails as well.
    own = centroids[COPIES[arguments.polarization]]
    other = centroids[COPIES["y" if arguments.polarization == "x" else "x"]]
    removed = sorted(group for group, point in centres.items()
                     if math.dist(point, own) <= arguments.radius * dbu
                     and math.dist(point, own) < math.dist(point, other))
    if not removed:
        sys.exit("spare_case: no group to remove")
    dropped = write_without(lines, set(removed), arguments.target)
    print(f"spare_case: {arguments.target} without {len(removed)} of {len(centres)} groups"
          f" ({dropped['COMPONENTS']} cells, {dropped['NETS']} tie nets) within {arguments.radius:g} um"
          f" of the {arguments.polarization.upper()} registers: {' '.join(removed)}")
    for group in removed:
        x, y = centres[group]
        print(f"  {group} at ({x / dbu:.3f}, {y / dbu:.3f}), {math.dist(centres[group], own) / dbu:.1f} um"
              f" from the {arguments.polarization.upper()} centroid, {math.dist(centres[group], other) / dbu:.1f} um"
              " from the other")


if __name__ == "__main__":
    main()
