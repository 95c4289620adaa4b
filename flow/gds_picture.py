# Layout picture from the GDS

import os

import klayout.db as db
import klayout.lay as lay

gds = os.environ["GDS"]
out = os.environ["OUT"]
lyp = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

# draw the whole die at about 3.5 um a pixel, or a region given in um as
# BOX="x1 y1 x2 y2"
box = view.active_cellview().cell.dbbox()
if os.environ.get("BOX"):
    x1, y1, x2, y2 = (float(value) for value in os.environ["BOX"].split())
    box = db.DBox(x1, y1, x2, y2)
    view.zoom_box(box)
width = 800
height = round(width * box.height() / box.width())
view.save_image(out, width, height)
print(f"gds_picture: wrote {out} ({width} x {height})")
