import sys

import klayout.db as db
import klayout.lay as lay

boxes, image = sys.argv[1], sys.argv[2]

colours = {
    "macro": 0x3050c0, "tx_in": 0xe6194b, "basis": 0xf58231, "kernel": 0xffe119, "rx": 0x3cb44b,
    "sched": 0x42d4f4, "classify": 0x911eb4, "bank": 0x469990, "blend": 0xf032e6, "rls": 0xbfef45,
    "regs": 0xdcbeff, "clkgen": 0xffffff, "other": 0x808080, "tap": 0x404040,
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("sic")
layers = {}
die = None
for line in open(boxes):
    kind, *numbers = line.split("\t")
    x0, y0, x1, y1 = (float(value) for value in numbers)
    box = db.DBox(x0, y0, x1, y1)
    if kind == "die":
        die = box
        continue
    kind = kind if kind in colours else "other"
    if kind not in layers:
        layers[kind] = layout.layer(db.LayerInfo(kind))
    top.shapes(layers[kind]).insert(box)
# legend to the right of the die
labels = layout.layer(db.LayerInfo("labels"))
step = die.height() / 14
for row, kind in enumerate(name for name in colours if name not in ("tap", "other", "clkgen")):
    if kind not in layers:
        continue
    x = die.right + step
    y = die.top - (row + 1) * step
    top.shapes(layers[kind]).insert(db.DBox(x, y, x + 0.6 * step, y + 0.6 * step))
    top.shapes(labels).insert(db.DText(kind, db.DTrans(db.DVector(x + step, y + 0.3 * step))))
top.shapes(layout.layer(db.LayerInfo("extent"))).insert(db.DBox(die.right, die.bottom, die.right + 6 * step, die.top))
outline = layout.layer(db.LayerInfo("die"))
top.shapes(outline).insert(db.DPath([die.p1, db.DPoint(die.left, die.top), die.p2, db.DPoint(die.right, die.bottom), die.p1], 0.5))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind in ["tap", "other", *[name for name in colours if name not in ("tap", "other", "macro")], "macro", "die",
             "labels"]:
    if kind not in ("die", "labels") and kind not in layers:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{kind}@1"
    colour = colours.get(kind, 0xffffff)
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
for key, value in (("background-color", "#000000"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("text-color", "#ffffff"), ("default-text-size", str(0.5 * step)), ("text-font", "1")):
    view.set_config(key, value)
view.max_hier()
view.zoom_fit()
view.save_image(image, 800, 520)
print(f"picture: {image}")
