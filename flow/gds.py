# =============================================================================
# gds.py : block GDS from the final DEF and kit layouts
# =============================================================================

# Run in KLayout batch mode, with -rd def_path=, gds_path=, top= and macros=.

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macro_names = macros.split()

# The SRAM layouts hold a few empty placeholder cells of the bit array.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_.*")

# -----------------------------------------------------------------------------
# DEF reader
# -----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEF paths in the technology file count from the DEF's folder, and a DEF
# read from elsewhere then loses its vias with only a warning. Every path is
# given in full instead.
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(sram, "lef", name + ".lef") for name in macro_names]

# Cells and macros are placed as empty cells, which the kit's GDS fills.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
top_cell = layout.cell(top)

# -----------------------------------------------------------------------------
# Kit layouts
# -----------------------------------------------------------------------------

layout.read(os.path.join(platform, "gds", "sg13g2_stdcell.gds"))
for name in macro_names:
    layout.read(os.path.join(sram, "gds", name + ".gds"))

for cell in layout.top_cells():
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

# -----------------------------------------------------------------------------
# Checks and output
# -----------------------------------------------------------------------------

empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not allowed_empty.match(cell.name)]
if empty:
    print("FAILED cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

layout.write(gds_path)
print("gds: %s, %d cells, top %s" % (gds_path, layout.cells(), top))
