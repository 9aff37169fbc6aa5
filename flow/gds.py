# ==============================================================================
# gds.py : GDS merge of the routed DEF and a layout picture
# ==============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

DESIGN = "merbabu_ske"
MACROS = ["fakeram7_64x256", "fakeram_256x64", "fakeram7_128x64"]
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
METALS = {"M1": 19, "M2": 20} | {f"M{n}": 10 * n for n in range(3, 10)}


def platform_file(*parts):
    return os.path.join(os.environ["PLATFORM_DIR"], *parts)


# ------------------------------------------------------------------------------
# Reader settings
# ------------------------------------------------------------------------------

# The LEF files are named by absolute path, because the platform's layer
# properties look for them relative to the DEF and drop the vias with only a
# warning when they are not found.
def reader_options():
    technology = db.Technology()
    technology.load(platform_file("KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [platform_file("lef", "asap7_tech_1x_201209.lef")] + [
        platform_file("lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")
    ] + [platform_file("lef", f"{macro}.lef") for macro in MACROS]
    config.read_lef_with_def = False
    options.lefdef_config = config
    return options


# ------------------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------------------

def merge(def_file):
    layout = db.Layout()
    layout.read(def_file, reader_options())

    # The kit's cell layouts replace the abstracts that the LEF gave. The
    # macros have no layout and stay as their LEF pins.
    cells = db.Layout()
    for tag in ("R", "L", "SL"):
        cells.read(platform_file("gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))
    missing = []
    for cell in layout.each_cell():
        if "_ASAP7_75t_" not in cell.name:
            continue
        if not cells.has_cell(cell.name):
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(cells.cell(cell.name))
    if missing:
        raise SystemExit(f"no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

    top = layout.cell(DESIGN)

    # Port shapes come from the DEF on the pin datatype only. They are copied
    # to the drawn metal, so that wires of the level above land on metal.
    copied = 0
    for name, number in METALS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawn = layout.layer(number, DRAWN_DATATYPE)
        for shape in top.shapes(pins).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape)
                copied += 1
    print(f"{copied} port shapes copied to the drawn metal")

    # Keep only the design's tree, so that no cell of the kit's files is left
    # over at the top.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    return layout


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

def picture(gds_file, png_file):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(gds_file)
    view.max_hier()
    view.add_missing_layers()
    for layer in view.each_layer():
        info = layer.source_layer, layer.source_datatype
        layer.visible = info[1] == DRAWN_DATATYPE and info[0] in (20, 30, 40, 50, 60, 70, 235)
    view.zoom_fit()
    view.save_image(png_file, 1200, 620)


def main():
    def_file, gds_file, png_file = sys.argv[1:4]
    layout = merge(def_file)
    layout.write(gds_file)
    print(f"wrote {gds_file}")
    picture(gds_file, png_file)
    print(f"wrote {png_file}")


if __name__ == "__main__":
    main()
