# ============================================================================
# gds_merge.py : routed DEF merged with the kit's cell layouts
# ============================================================================
# klayout -zz -r scripts/gds_merge.py -rd routed=DEF -rd out=GDS
#     -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds ..." -rd tech=KIT.lyt

import sys

import pya

# ---------------------------------------------------------------- reader set-up
# The platform's technology file gives the DEF-to-GDS layer map. Its LEF
# paths count from the DEF's folder, so the LEFs are named here in full,
# or the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False

# The DEF's placement blockage over the notch would come in on a layer that
# the kit's map does not name, so blockages are left out.
config.produce_placement_blockages = False

# Every cell of the DEF comes in empty and takes its layout from the kit's
# files below; the SRAM, which has none, stays an empty cell.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(routed, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.called_cells()}

# ---------------------------------------------------------------- cell layouts
for path in gds.split():
    layout.read(path)

# The kit's files bring every cell of the library; those that the design
# does not place are removed again.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = sorted(layout.cell(index).name for index in top.called_cells()
               if layout.cell(index).bbox().empty())
allowed = {"fakeram_256x64"}
missing = [name for name in empty if name not in allowed]
if missing:
    print("cells without a layout: " + " ".join(missing))
    sys.exit(1)

# ---------------------------------------------------------------- output
layout.write(out)
print("cells placed: %d masters, empty: %s" % (len(used), " ".join(empty) or "none"))
print("wrote " + out)
