# ============================================================================
# layout_picture.py : small PNG of the layout for the README
# ============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd def_file=... -rd lefs="a b" -rd lyp=... -rd out=...

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

# The die is a 4:1 strip, so the picture is too.
view.save_image(out, 1200, 330)
print("wrote " + out)
