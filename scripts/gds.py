import os
import sys

import klayout.db as db

def_file = globals()["def"]
die_file = globals()["die"]
top_name = "sirsalis_chip"


# KLayout takes sys.exit with a message for success, so a failure prints its
# message and exits with a code.
def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macro_masters = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
]

# READER

# The platform's technology gives the layer map and the LEF/DEF options.
# Paths count from the working folder, since a technology file otherwise
# resolves them from the DEF's folder and drops the vias it cannot find.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
] + [os.path.join(sram_dir, "lef", master + ".lef") for master in macro_masters]

# CELL LAYOUTS

# Every cell is taken from the kit's own GDS, never from its LEF view.
cell_files = [
    os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
    os.path.join(platform, "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
] + [os.path.join(sram_dir, "gds", master + ".gds") for master in macro_masters]
config.macro_layout_files = cell_files
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {def_file}")

# Each cell that the DEF places must have come from a GDS file.
known = set()
for path in cell_files:
    library = db.Layout()
    library.read(path)
    known.update(cell.name for cell in library.each_cell())
placed = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in placed if name not in known and not name.startswith("VIA"))
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
if empty:
    fail(f"{len(empty)} empty cells: {' '.join(empty[:10])}")

# OUTPUT

writer = db.SaveLayoutOptions()
writer.write_context_info = False
layout.write(output, writer)

# The seal ring is drawn round the die that the DEF gives.
width = top.bbox().width() * layout.dbu
height = top.bbox().height() * layout.dbu
with open(die_file, "w") as handle:
    handle.write(f"{width:.3f} {height:.3f}\n")
print(f"gds: {len(placed)} cell masters in {top_name}, die {width:.3f} x {height:.3f} um")
