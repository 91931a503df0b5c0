# Layout stream

import os
import re
import sys

import klayout.db as db

design = os.environ["DESIGN"]
results = f"build/pnr/{design}"
stage = os.environ.get("STAGE", "7_route")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
layer_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
srams = {
    "ibe_channel": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
    "ibe_top": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
}[design]

# Name the LEFs that the layout was made with, and the layouts of every cell it places
lefs = [f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef", f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
lefs += [f"{kit}/sg13g2_sram/lef/{master}.lef" for master in srams]
layouts = [f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
layouts += [f"{kit}/sg13g2_sram/gds/{master}.gds" for master in srams]
if design == "ibe_top":
    lefs.append(os.path.abspath("build/pnr/ibe_channel/ibe_channel.lef"))
    layouts.append(os.path.abspath("build/pnr/ibe_channel/ibe_channel.gds"))

# Read the routed DEF with the kit's layer map, taking each macro from its layout. The reader
# finds relative paths from the DEF's folder, so every path is absolute.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layout_files = layouts
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(f"{results}/{stage}.def", options)
print(f"gds: read {results}/{stage}.def with {len(lefs)} LEFs and {len(layouts)} layouts")

# Stop where a placed cell has no layout of its own. The kit's SRAM layouts hold a few empty
# bit-cell frames of their own, which are allowed.
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds: {len(top)} top cells, expected one")
frames = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?$")
empty = sorted({layout.cell(index).name for index in top[0].called_cells()
                if layout.cell(index).is_empty() and not frames.match(layout.cell(index).name)})
if empty:
    sys.exit(f"gds: {len(empty)} cells without a layout, for example {empty[:5]}")

top[0].name = design
layout.write(f"{results}/{design}.gds")
print(f"gds: wrote {results}/{design}.gds, {len(list(top[0].called_cells()))} cells")
