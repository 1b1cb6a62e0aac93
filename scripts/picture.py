#!/usr/bin/env python3
# =============================================================================
# picture.py -- small PNG of a layout database
# =============================================================================
"""Usage: picture.py LAYOUT.odb PICTURE.png [WIDTH_PIXELS]"""

import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

PLATFORM = "/opt/orfs/flow/platforms/ihp-sg13g2"
SRAM_LEF = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
LEF_FILES = [
    f"{PLATFORM}/lef/sg13g2_tech.lef",
    f"{PLATFORM}/lef/sg13g2_stdcell.lef",
    f"{SRAM_LEF}/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
    f"{SRAM_LEF}/RM_IHPSG13_1P_256x16_c2_bm_bist.lef",
]

# Layers drawn, by their LEF/DEF names, with fill colours, topmost first:
# the block's pins, the grid, cell and die outlines, SRAM bodies (their
# Metal4 obstruction), the keep-out (its TopMetal2 blockage) and halos
COLOURS = {
    "Metal2.PIN": 0xff0000,
    "Metal3.PIN": 0xff0000,
    "Metal4.PIN": 0xff0000,
    "TopMetal1": 0xa040a0,
    "Metal5": 0xd09020,
    "OUTLINE": 0x808080,
    "Metal4.OBS": 0x90b0e0,
    "TopMetal2.BLK": 0xe08080,
    "PLACEMENT_BLK": 0xf0d0d0,
}
SOLID = ("Metal4.OBS", "TopMetal2.BLK", "PLACEMENT_BLK")


def write_def(odb, folder):
    """Write the database as DEF through OpenROAD."""
    script = os.path.join(folder, "write_def.tcl")
    layout = os.path.join(folder, "layout.def")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{odb}}}\nwrite_def {{{layout}}}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                   check=True, stdout=subprocess.DEVNULL)
    return layout


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    odb, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 800
    if not os.path.isfile(odb):
        sys.exit(f"picture.py: no layout {odb}")

    # DEF with the kit's LEF
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = LEF_FILES
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.produce_placement_blockages = True
    options.lefdef_config.produce_lef_pins = False

    with tempfile.TemporaryDirectory() as folder:
        layout_def = write_def(os.path.abspath(odb), folder)
        view = lay.LayoutView()
        view.load_layout(layout_def, options, True)

    # Layers
    view.clear_layers()
    layout = view.cellview(0).layout()
    order = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name not in COLOURS:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.name = info.name
        node.fill_color = COLOURS[info.name]
        node.frame_color = COLOURS[info.name]
        node.dither_pattern = 0 if info.name in SOLID else 1
        order.append((list(COLOURS).index(info.name), node))
    for position, node in sorted(order, key=lambda item: -item[0]):
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()

    box = view.cellview(0).cell.dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"picture.py: wrote {png} ({width} x {height} pixels)")


if __name__ == "__main__":
    main()
