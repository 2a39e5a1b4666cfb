# ============================================================================
# stream_gds.py : merge the routed DEF with the cell layouts into GDS
# ============================================================================
# Run as: klayout -zz -r scripts/stream_gds.py -rd def_file=... -rd out=... -rd lefs="a b" -rd gds="c d" -rd lyt=...

import sys

import klayout.db as db

# Layer map and LEF/DEF options
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)

# Cell layouts replace the LEF abstracts of the same name
# The abstracts are emptied first, or their pin and obstruction shapes would stay
# in the cells beside the drawn layout. The router's vias keep their DEF shapes.
top = layout.top_cell()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# The SRAM macros have no layout in the kit and stay as their abstracts.
missing = [cell.name for cell in layout.each_cell()
           if (cell.is_ghost_cell() or cell.is_empty()) and not cell.name.startswith("fake")]
if missing:
    print("cells without layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

layout.write(out)
print("wrote %s, top %s" % (out, top.name))
