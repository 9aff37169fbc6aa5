#!/usr/bin/env python3
# ==============================================================================
# floorplan_picture.py : floorplan PNG for doc/figures/floorplan.png
# ==============================================================================

import argparse
import datetime
import os
import re
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import numpy as np

# ------------------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------------------

UNIT_COLOURS = {
    "capture":    0x7fb3e0,
    "bank":       0xf6b26b,
    "imbalance":  0x93c47d,
    "refine":     0xe06666,
    "coefgen":    0xd5a6bd,
    "sequencer":  0xffd966,
    "command":    0xb4a7d6,
    "packet":     0x76d7c4,
    "reset":      0x999999,
    "scan":       0xcccccc,
}
SPARE_COLOURS = [0xc9daf8, 0xfce5cd, 0xd9ead3, 0xead1dc]
UNKNOWN_COLOUR = 0xeeeeee

BUS_COLOURS = [
    (r"tap_data",           "tap_data",  0x0b5394),
    (r"coef_",              "coef_*",    0x741b47),
    (r"clk_smp$|clk_mgmt$", None,        0x000000),
    (r"slot_start",         None,        0xb45f06),
    (r"pkt_in_",            "pkt_in_*",  0x38761d),
    (r"pkt_out_",           "pkt_out_*", 0x134f5c),
    (r"rst_",               None,        0xcc0000),
    (r"scan_in",            "scan_in",   0x351c75),
    (r"scan_out",           "scan_out",  0x7f6000),
    (r".",                  None,        0x444444),
]

CLOCK_CELL = re.compile(r"^(clkbuf_|clk_|u_clkmux|u_cg_)")
CLOCK_GATE = re.compile(r"^ICG")
DEEP_CLOCK = re.compile(r"^clknet_(leaf_|[2-9]_|\d\d)")
SCAN_CELL  = re.compile(r"^(scan_en_buffer|scan_out_gate)")
FANOUT_CUT = 16

# Picture sizes in um
TEXT      = 4.0
SMALL     = 3.4
PIN_BAR   = 3.0
BIN       = 1.0
SMOOTHING = 3

# ------------------------------------------------------------------------------
# LEF and DEF reading
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "CLASS" and name not in classes:
                classes[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return sizes, classes


def section(text, keyword):
    start = text.find(f"\n{keyword} ")
    end = text.find(f"\nEND {keyword}", start)
    if start < 0 or end < 0:
        return None
    body = text[text.index("\n", start + 1):end]
    return [statement.strip() for statement in body.split(";") if statement.strip().startswith("-")]


def clean(name):
    return name.replace("\\", "")


PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
ROUTE_POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def read_def(path, sizes, classes):
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    die = [int(value) / units for value in re.search(r"^DIEAREA (.*);", text, re.M)[1].split()
           if value.lstrip("-").isdigit()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, across, up, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x, y, x + max(across, 1) * step_x, y + max(up, 1) * max(step_y, 1)))
    row_height = min(box[3] - box[1] for box in rows) if rows else 0
    core = None
    if rows:
        core = (min(box[0] for box in rows) / units, min(box[1] for box in rows) / units,
                max(box[2] for box in rows) / units, (max(box[1] for box in rows) + row_height) / units)

    cells = {}
    for statement in section(text, "COMPONENTS") or sys.exit(f"{path}: no COMPONENTS"):
        words = statement.split()
        placed = PLACEMENT.search(statement)
        if not placed or words[2] not in sizes:
            continue
        width, height = sizes[words[2]]
        if placed[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(placed[1]) / units, int(placed[2]) / units
        cells[clean(words[1])] = (words[2], classes.get(words[2], ""), (x, y, x + width, y + height))

    pins = []
    for statement in section(text, "PINS") or []:
        placed = PLACEMENT.search(statement)
        use = re.search(r"\+ USE (\w+)", statement)
        if placed and not (use and use[1] in ("POWER", "GROUND")):
            pins.append((statement.split()[1], int(placed[1]) / units, int(placed[2]) / units))

    nets = []
    for statement in section(text, "NETS") or sys.exit(f"{path}: no NETS"):
        head, _, routing = statement.partition("+ ROUTED")
        name = statement.split()[1]
        members = [(clean(inst), pin) for inst, pin in CONNECTION.findall(head.split(" + ")[0])]
        is_clock = "+ USE CLOCK" in head
        wires = []
        for segment in re.split(r"\bNEW\b", routing):
            last = None
            path_points = []
            for x, y in ROUTE_POINT.findall(segment):
                if last is None and "*" in (x, y):
                    break
                point = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
                path_points.append(point)
                last = point
            if len(path_points) > 1:
                wires.append(path_points)
        nets.append((name, members, is_clock, wires))
    return die, core, cells, pins, nets


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

def is_logic(kind):
    return kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP")


def unit_of(name, master):
    if CLOCK_CELL.match(name) or CLOCK_GATE.match(master):
        return "clock"
    if SCAN_CELL.match(name):
        return "scan"
    if name.startswith("u_") and "." in name:
        return name.split(".")[0][2:]
    return None


def assign_units(cells, nets):
    """Unit of each logic cell: its name's top level, else its neighbours' majority."""
    units = {name: unit_of(name, master) for name, (master, kind, _) in cells.items()
             if is_logic(kind) or kind == "BLOCK"}
    neighbours = defaultdict(list)
    for name, members, is_clock, _ in nets:
        names = [inst for inst, _ in members if inst in units]
        if is_clock or name.startswith("scan_en") or len(names) < 2 or len(names) > FANOUT_CUT:
            continue
        for inst in names:
            neighbours[inst].append(names)

    # Labels spread one net hop a round, so a chain of unnamed gates is
    # coloured from both of its ends inward.
    open_cells = [name for name, unit in units.items() if unit is None]
    for _ in range(64):
        found = {}
        for name in open_cells:
            votes = Counter()
            for group in neighbours[name]:
                for other in group:
                    unit = units[other]
                    if other != name and unit not in (None, "clock", "scan"):
                        votes[unit] += 1.0 / (len(group) - 1)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
        open_cells = [name for name in open_cells if name not in found]
    return units, len(open_cells)


def short_macro_name(name):
    parts = [part for part in name.split(".") if part != "u_macro"]
    words = []
    for part in parts:
        part = re.sub(r"^(u_|g_)", "", part).replace("sram_", "")
        part = re.sub(r"\[(\d+)\]", r" \1", part)
        for word in re.sub(r"_(?=\d)", " ", part).split("_"):
            if not words or word not in words[-1]:
                words.append(word)
    return words


# ------------------------------------------------------------------------------
# Drawing helpers
# ------------------------------------------------------------------------------

class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("FLOORPLAN")
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, solid=True, line_width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame if frame is not None else fill, solid, line_width))
        return self.top.shapes(index)

    def text(self, shapes, string, x, y, size, anchor="left", rotate=False):
        region = self.font.text(string, self.layout.dbu, size / 0.8)
        box = region.bbox()
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
            box = region.bbox()
        width, height = box.width() * self.layout.dbu, box.height() * self.layout.dbu
        shift_x = {"left": 0.0, "centre": -width / 2, "right": -width}[anchor]
        origin = db.DTrans(x + shift_x - box.left * self.layout.dbu, y - height / 2 - box.bottom * self.layout.dbu)
        shapes.insert(region.transformed(origin.to_itype(self.layout.dbu)))
        return width

    def save(self, path, extent, width_px):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, solid, line_width in self.styles:
            props = lay.LayerPropertiesNode()
            props.source_layer_index = index
            props.source_cellview = 0
            props.fill_color = fill
            props.frame_color = frame
            props.dither_pattern = 0 if solid else 1
            props.width = line_width
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        height_px = round(width_px * extent.height() / extent.width())
        view.save_image_with_options(str(path), width_px, height_px, 0, 0, 0, extent, False)
        return height_px


def note_png(path, keyword, value):
    """Adds a tEXt chunk after the header, so the file names its generator."""
    data = Path(path).read_bytes()
    body = keyword.encode("latin-1") + b"\0" + value.encode("latin-1")
    chunk = len(body).to_bytes(4, "big") + b"tEXt" + body + zlib.crc32(b"tEXt" + body).to_bytes(4, "big")
    Path(path).write_bytes(data[:33] + chunk + data[33:])


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, metavar="def")
    parser.add_argument("png", type=Path)
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    args = parser.parse_args()

    lef_dir = Path(os.environ["PLATFORM_DIR"]) / "lef"
    lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(lef_dir.glob("fakeram*.lef"))
    sizes, classes = read_lef_sizes(lefs)
    die, core, cells, pins, nets = read_def(args.def_file, sizes, classes)
    units, unassigned = assign_units(cells, nets)
    inferred = sum(1 for name, unit in units.items() if unit_of(name, cells[name][0]) is None) - unassigned
    x0, y0, x1, y1 = die

    canvas = Canvas()
    found = {unit for unit in units.values() if unit not in (None, "clock")}
    unit_names = [unit for unit in UNIT_COLOURS if unit in found] + sorted(found - set(UNIT_COLOURS))
    spare = iter(SPARE_COLOURS * 4)
    colours = {unit: UNIT_COLOURS.get(unit) or next(spare) for unit in unit_names}

    # Unit map
    columns, rows = int(np.ceil((x1 - x0) / BIN)), int(np.ceil((y1 - y0) / BIN))
    area = np.zeros((len(unit_names) + 1, rows, columns))
    for name, unit in units.items():
        master, kind, (cx0, cy0, cx1, cy1) = cells[name]
        if not is_logic(kind) or unit == "clock":
            continue
        layer = unit_names.index(unit) if unit in unit_names else len(unit_names)
        column = min(int(((cx0 + cx1) / 2 - x0) / BIN), columns - 1)
        row = min(int(((cy0 + cy1) / 2 - y0) / BIN), rows - 1)
        area[layer, row, column] += (cx1 - cx0) * (cy1 - cy0)
    window = 2 * SMOOTHING + 1
    padded = np.pad(area, ((0, 0), (SMOOTHING, SMOOTHING), (SMOOTHING, SMOOTHING)))
    summed = padded.cumsum(1).cumsum(2)
    summed = np.pad(summed, ((0, 0), (1, 0), (1, 0)))
    smooth = (summed[:, window:, window:] - summed[:, :-window, window:]
              - summed[:, window:, :-window] + summed[:, :-window, :-window]) / (window * window * BIN * BIN)
    dominant = smooth.argmax(0)
    occupied = smooth.sum(0) > 0.08
    for layer, unit in enumerate(unit_names + [None]):
        shapes = canvas.layer(colours.get(unit, UNKNOWN_COLOUR))
        region = db.Region()
        for row, column in zip(*np.nonzero(occupied & (dominant == layer))):
            region.insert(db.DBox(x0 + column * BIN, y0 + row * BIN,
                                  x0 + (column + 1) * BIN, y0 + (row + 1) * BIN).to_itype(0.001))
        shapes.insert(region.merged())

    # Outlines
    outline = canvas.layer(0x000000, solid=False, line_width=2)
    outline.insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                             db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.4).to_itype(0.001))
    if core:
        core_shapes = canvas.layer(0x888888, solid=False)
        cx0, cy0, cx1, cy1 = core
        core_shapes.insert(db.DPath([db.DPoint(cx0, cy0), db.DPoint(cx1, cy0), db.DPoint(cx1, cy1),
                                     db.DPoint(cx0, cy1), db.DPoint(cx0, cy0)], 0.25).to_itype(0.001))

    # Clock trunk, from the clock ports to the first level of the tree
    trunk = canvas.layer(0x000000)
    buffers = canvas.layer(0x000000)
    leaves = canvas.layer(0x555555)
    ports = {name: (x, y) for name, x, y in pins}
    centre = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, (_, _, box) in cells.items()}
    trunk_nets = 0
    for name, members, is_clock, wires in nets:
        if len(members) < 2 or DEEP_CLOCK.match(name):
            continue
        inside = all(inst == "PIN" and pin.startswith(("clk_", "scan_clk")) or units.get(inst) == "clock"
                     for inst, pin in members)
        if not inside:
            continue
        trunk_nets += 1
        if not wires:
            points = [ports[pin] if inst == "PIN" else centre[inst] for inst, pin in members]
            hub = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            wires = [[hub, (point[0], hub[1]), point] for point in points]
        for wire in wires:
            trunk.insert(db.DPath([db.DPoint(*point) for point in wire], 0.5).to_itype(0.001))
    for name, unit in units.items():
        if unit != "clock":
            continue
        cx, cy = centre[name]
        if "leaf" in name:
            leaves.insert(db.DBox(cx - 0.5, cy - 0.5, cx + 0.5, cy + 0.5).to_itype(0.001))
        else:
            buffers.insert(db.DBox(cx - 1.0, cy - 1.0, cx + 1.0, cy + 1.0).to_itype(0.001))

    # Macros with their names
    macro_fill = canvas.layer(0xf3f3f3, frame=0x333333)
    macro_text = canvas.layer(0x000000)
    macro_count = 0
    for name, (master, kind, (mx0, my0, mx1, my1)) in cells.items():
        if kind != "BLOCK":
            continue
        macro_count += 1
        macro_fill.insert(db.DBox(mx0, my0, mx1, my1).to_itype(0.001))
        words = short_macro_name(name)
        longest = max(len(word) for word in words)
        def fitted(across, along):
            return min(TEXT, 0.85 * across / (0.75 * longest), 0.8 * along / (1.4 * len(words)))
        size = fitted(mx1 - mx0, my1 - my0)
        rotate = fitted(my1 - my0, mx1 - mx0) > 1.5 * size
        if rotate:
            size = fitted(my1 - my0, mx1 - mx0)
        spacing = 1.4 * size
        for number, word in enumerate(words):
            step = (number - (len(words) - 1) / 2) * spacing
            if rotate:
                canvas.text(macro_text, word, (mx0 + mx1) / 2 + step, (my0 + my1) / 2, size, "centre", True)
            else:
                canvas.text(macro_text, word, (mx0 + mx1) / 2, (my0 + my1) / 2 - step, size, "centre")

    # Pins by bus, drawn outward from their edge
    groups = defaultdict(list)
    for name, x, y in pins:
        for pattern, label, colour in BUS_COLOURS:
            if re.match(pattern, name):
                groups[(label or name.split("[")[0], colour)].append((x, y))
                break
    labels = {"north": [], "south": [], "west": [], "east": []}
    for (label, colour), points in groups.items():
        bars = canvas.layer(colour)
        for x, y in points:
            side = min((abs(y - y1), "north"), (abs(y - y0), "south"), (abs(x - x0), "west"), (abs(x - x1), "east"))[1]
            if side == "north":
                bars.insert(db.DBox(x - 0.15, y1, x + 0.15, y1 + PIN_BAR).to_itype(0.001))
            elif side == "south":
                bars.insert(db.DBox(x - 0.15, y0 - PIN_BAR, x + 0.15, y0).to_itype(0.001))
            elif side == "west":
                bars.insert(db.DBox(x0 - PIN_BAR, y - 0.15, x0, y + 0.15).to_itype(0.001))
            else:
                bars.insert(db.DBox(x1, y - 0.15, x1 + PIN_BAR, y + 0.15).to_itype(0.001))
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        labels[side].append((label, colour, min(xs), max(xs), min(ys), max(ys)))

    pin_text = {}
    def label_layer(colour):
        if colour not in pin_text:
            pin_text[colour] = canvas.layer(colour)
        return pin_text[colour]

    # Labels on a side are stacked in rows, each placed in the first row where
    # it clears the labels already there.
    row_pitch = SMALL + 1.4
    used_rows = {"north": 0, "south": 0}
    for side in ("north", "south"):
        taken = []
        for label, colour, low, high, _, _ in sorted(labels[side], key=lambda item: item[3] - item[2], reverse=True):
            width = 0.75 * SMALL * len(label)
            centre_x = min(max((low + high) / 2, x0 + width / 2), x1 - width / 2)
            span = (centre_x - width / 2 - 2.0, centre_x + width / 2 + 2.0)
            row = 0
            while any(row == used and span[0] < right and span[1] > left for used, left, right in taken):
                row += 1
            taken.append((row, *span))
            used_rows[side] = max(used_rows[side], row + 1)
            offset = PIN_BAR + 0.8 + SMALL / 2 + row * row_pitch
            y = y1 + offset if side == "north" else y0 - offset
            canvas.text(label_layer(colour), label, centre_x, y, SMALL, "centre")
    for side in ("west", "east"):
        taken = []
        for label, colour, _, _, low, high in sorted(labels[side], key=lambda item: item[5] - item[4], reverse=True):
            centre_y = (low + high) / 2
            while any(abs(centre_y - used) < row_pitch for used in taken):
                centre_y -= row_pitch
            taken.append(centre_y)
            if side == "west":
                canvas.text(label_layer(colour), label, x0 - PIN_BAR - 1.0, centre_y, SMALL, "right")
            else:
                canvas.text(label_layer(colour), label, x1 + PIN_BAR + 1.0, centre_y, SMALL, "left")
    north_edge = y1 + PIN_BAR + 0.8 + used_rows["north"] * row_pitch
    south_edge = y0 - PIN_BAR - 0.8 - used_rows["south"] * row_pitch

    # Legend
    legend_x = x1 + 34.0
    legend_text = canvas.layer(0x000000)
    y = y1 - 2.0
    canvas.text(legend_text, "units", legend_x, y, TEXT)
    for unit in unit_names + ([None] if unassigned else []):
        y -= TEXT + 2.0
        swatch = canvas.layer(colours.get(unit, UNKNOWN_COLOUR), frame=0x666666)
        swatch.insert(db.DBox(legend_x, y - 1.6, legend_x + 5.0, y + 1.6).to_itype(0.001))
        canvas.text(legend_text, unit or "unassigned", legend_x + 7.0, y, TEXT)
    y -= TEXT + 4.0
    trunk.insert(db.DPath([db.DPoint(legend_x, y), db.DPoint(legend_x + 5.0, y)], 0.5).to_itype(0.001))
    buffers.insert(db.DBox(legend_x + 1.5, y - 1.0, legend_x + 3.5, y + 1.0).to_itype(0.001))
    canvas.text(legend_text, "clock trunk", legend_x + 7.0, y, TEXT)
    y -= TEXT + 2.0
    leaves.insert(db.DBox(legend_x + 2.0, y - 0.5, legend_x + 3.0, y + 0.5).to_itype(0.001))
    canvas.text(legend_text, "leaf buffer", legend_x + 7.0, y, TEXT)
    y -= TEXT + 2.0
    macro_fill.insert(db.DBox(legend_x, y - 1.6, legend_x + 5.0, y + 1.6).to_itype(0.001))
    canvas.text(legend_text, "SRAM macro", legend_x + 7.0, y, TEXT)
    y -= TEXT + 2.0
    outline.insert(db.DPath([db.DPoint(legend_x, y), db.DPoint(legend_x + 5.0, y)], 0.4).to_itype(0.001))
    canvas.text(legend_text, "die outline", legend_x + 7.0, y, TEXT)
    if core:
        y -= TEXT + 2.0
        core_shapes.insert(db.DPath([db.DPoint(legend_x, y), db.DPoint(legend_x + 5.0, y)], 0.25).to_itype(0.001))
        canvas.text(legend_text, "core outline", legend_x + 7.0, y, TEXT)

    # Footer naming the input
    stamp = datetime.datetime.fromtimestamp(args.def_file.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
    logic = len(units) - macro_count
    footer = (f"{args.def_file} of {stamp}, die {x1 - x0:.1f} x {y1 - y0:.1f} um, "
              f"{logic:,} cells, {macro_count} macros")
    footer_y = south_edge - 1.5 - SMALL / 2
    footer_text = canvas.layer(0x666666)
    canvas.text(footer_text, footer, x0, footer_y, SMALL)
    footer_y -= row_pitch
    canvas.text(footer_text, f"{inferred:,} cells without a hierarchical name take their net neighbours' unit",
                x0, footer_y, SMALL)

    extent = db.DBox(x0 - 36.0, footer_y - SMALL, legend_x + 52.0, north_edge + 1.5)
    height = canvas.save(args.png, extent, args.width)
    note_png(args.png, "Software", f"scripts/floorplan_picture.py from {args.def_file}")
    print(f"{args.png}: {args.width} x {height} px, {len(cells):,} instances read, "
          f"{trunk_nets} clock trunk nets, {inferred:,} cells given their neighbours' unit, "
          f"{unassigned} cells without a unit")


if __name__ == "__main__":
    main()
