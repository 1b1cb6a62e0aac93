#!/usr/bin/env python3
# =============================================================================
# picture.py -- small PNG of a layout database
# =============================================================================
"""Usage: picture.py LAYOUT.odb PICTURE.png [WIDTH_PIXELS]

Spare cell groups (instances named spare_GROUP_*) are drawn as green boxes."""

import os
import struct
import subprocess
import sys
import tempfile
import zlib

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

# Spare groups: each group's cell box, widened so that it shows at the
# picture's scale (one pixel is about 2 um at 800 pixels)
SPARE_COLOUR = 0x00b000
SPARE_MARGIN_UM = 6.0


def write_def(odb, folder):
    """Write the database as DEF, and the spare cells' boxes in um, through OpenROAD."""
    script = os.path.join(folder, "write_def.tcl")
    layout = os.path.join(folder, "layout.def")
    spares = os.path.join(folder, "spares.txt")
    with open(script, "w") as handle:
        handle.write(f"""read_db {{{odb}}}
write_def {{{layout}}}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set channel [open {{{spares}}} w]
foreach inst [$block getInsts] {{
    if {{[string match spare_* [$inst getName]]}} {{
        set box [$inst getBBox]
        puts $channel "[$inst getName] [expr {{[$box xMin] / double($dbu)}}] [expr {{[$box yMin] / double($dbu)}}] [expr {{[$box xMax] / double($dbu)}}] [expr {{[$box yMax] / double($dbu)}}]"
    }}
}}
close $channel
""")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                   check=True, stdout=subprocess.DEVNULL)
    return layout, spares


def spare_groups(spares):
    """Bounding box of each spare group, keyed by the name's second word."""
    groups = {}
    with open(spares) as handle:
        for line in handle:
            name, *box = line.split()
            x_low, y_low, x_high, y_high = (float(value) for value in box)
            group = name.split("_")[1]
            old = groups.get(group, (x_low, y_low, x_high, y_high))
            groups[group] = (min(old[0], x_low), min(old[1], y_low),
                             max(old[2], x_high), max(old[3], y_high))
    return groups


def add_text(png, key, text):
    """Put a tEXt chunk after the PNG header chunk."""
    with open(png, "rb") as handle:
        data = handle.read()
    body = key.encode("latin-1") + b"\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)
    header_end = 8 + 8 + 13 + 4
    with open(png, "wb") as handle:
        handle.write(data[:header_end] + chunk + data[header_end:])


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
        layout_def, spares = write_def(os.path.abspath(odb), folder)
        groups = spare_groups(spares)
        view = lay.LayoutView()
        view.load_layout(layout_def, options, True)

    # Spare groups on a layer of their own
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    spare_layer = layout.layer(db.LayerInfo(1000, 0, "SPARES"))
    for x_low, y_low, x_high, y_high in groups.values():
        box = db.DBox(x_low - SPARE_MARGIN_UM, y_low - SPARE_MARGIN_UM,
                      x_high + SPARE_MARGIN_UM, y_high + SPARE_MARGIN_UM)
        top.shapes(spare_layer).insert(box)

    # Layers
    view.clear_layers()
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
    if groups:
        node = lay.LayerPropertiesNode()
        node.source = "1000/0@1"
        node.name = "SPARES"
        node.fill_color = SPARE_COLOUR
        node.frame_color = SPARE_COLOUR
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()

    box = view.cellview(0).cell.dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png, width, height)
    add_text(png, "Comment", f"Generated by scripts/picture.py from {os.path.basename(odb)}")
    print(f"picture.py: wrote {png} ({width} x {height} pixels, {len(groups)} spare groups)")


if __name__ == "__main__":
    main()
