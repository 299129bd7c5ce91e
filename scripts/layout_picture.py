import os
import re
import subprocess
import sys
import tempfile

unit_colours = {
    "tx_in": 0xe6194b, "basis": 0xf58231, "kernel": 0xffe119, "rx": 0x3cb44b, "sched": 0x42d4f4,
    "classify": 0x911eb4, "bank": 0x469990, "blend": 0xf032e6, "rls": 0xbfef45, "regs": 0xdcbeff,
    "clkgen": 0xffffff, "other": 0x808080, "tap": 0x404040,
}
metal_colours = {
    "M1": 0x8080ff, "M2": 0xe03030, "M3": 0x30c030, "M4": 0x3080ff, "M5": 0xffa000, "M6": 0x20e0e0,
    "M7": 0xff40ff, "M8": 0xffff60, "M9": 0xffffff,
}
tree_cells = re.compile(r"htree_(trunk|branch|tap)_")
# cells that pass a clock on below a tap: buffers, delay cells and clock gates
clock_masters = re.compile(r"(BUF|HB|ICG)")
# below each tap the drawing follows the first and second stage (divider or
# core cell, then functional gate or leaf buffer) and ends at the leaf trees
region_depth = 2


def dump(database_path, table_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    file = open(table_path, "w")

    def um(value):
        return value / dbu

    def box_text(box):
        return "\t".join(f"{um(value):.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def centre(inst):
        box = inst.getBBox()
        return um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2

    file.write(f"die\t{box_text(block.getDieArea())}\n")

    # placed cells by unit
    for inst in block.getInsts():
        master = inst.getMaster()
        if re.match(r"(FILLER|DECAP)", master.getName()):
            continue
        if master.isBlock():
            file.write(f"macro\t{inst.getName()}\t{box_text(inst.getBBox())}\n")
            continue
        unit = odb.dbStringProperty_find(inst, "unit")
        match = re.match(r"u_([a-z_]+?)\.", inst.getName())
        if unit is not None:
            kind = unit.getValue()
        elif match:
            kind = match.group(1)
        elif master.getName().startswith("TAPCELL"):
            kind = "tap"
        else:
            kind = "other"
        file.write(f"cell\t{kind}\t{box_text(inst.getBBox())}\n")

    # clock tree from the clk_core pin, driver to load
    port = block.findBTerm("clk_core")
    if port is None or port.getNet() is None:
        sys.exit(f"layout picture: {database_path} has no clk_core port net")
    pin = port.getBPins()[0].getBBox()
    pin_point = (um(pin.xMin() + pin.xMax()) / 2, um(pin.yMin() + pin.yMax()) / 2)
    file.write(f"pin\tclk_core\t{pin_point[0]:.3f}\t{pin_point[1]:.3f}\n")
    for inst in block.getInsts():
        match = tree_cells.match(inst.getName())
        if match:
            x, y = centre(inst)
            file.write(f"node\t{match.group(1)}\t{inst.getName()}\t{x:.3f}\t{y:.3f}\n")

    level_of = {"trunk": "trunk", "branch": "htree", "tap": "tap"}
    pending = [(port.getNet(), pin_point, "trunk", 0)]
    seen = set()
    while pending:
        net, point, level, depth = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            x, y = centre(inst)
            file.write(f"edge\t{level}\t{point[0]:.3f}\t{point[1]:.3f}\t{x:.3f}\t{y:.3f}\n")
            output = inst.getFirstOutput()
            if output is None or output.getNet() is None:
                continue
            match = tree_cells.match(inst.getName())
            if match:
                pending.append((output.getNet(), (x, y), level_of[match.group(1)], 0))
            elif level in ("tap", "region") and depth < region_depth \
                    and clock_masters.match(inst.getMaster().getName()):
                pending.append((output.getNet(), (x, y), "region", depth + 1))

    # routed signal wires; the power grid is left out
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                if not piece.shape.isVia():
                    file.write(f"wire\t{piece.layer.getName()}\t{box_text(piece.shape)}\n")

    file.write("end\n")
    file.close()


def read_table(path):
    # leading text fields of each kind of line, the rest are microns
    names = {"die": 0, "cell": 1, "macro": 1, "pin": 1, "node": 2, "edge": 1, "wire": 1}
    table = {kind: [] for kind in names}
    with open(path) as file:
        rows = [line.rstrip("\n").split("\t") for line in file]
    if not rows or rows[-1] != ["end"]:
        sys.exit(f"layout picture: {path} ends early")
    for kind, *fields in rows[:-1]:
        if kind not in names:
            sys.exit(f"layout picture: unknown line {kind} in {path}")
        split = names[kind]
        table[kind].append([*fields[:split], *(float(value) for value in fields[split:])])
    if len(table["die"]) != 1:
        sys.exit(f"layout picture: {path} has no die area")
    table["die"] = table["die"][0]
    return table


def check(table, database_path):
    count = {kind: sum(1 for node in table["node"] if node[0] == kind) for kind in ("trunk", "branch", "tap")}
    missing = [f"htree_{kind}_*" for kind, number in count.items() if not number]
    if missing:
        sys.exit(f"layout picture: {database_path} has no {', no '.join(missing)} cells")
    if not {"trunk", "htree", "tap"} <= {edge[0] for edge in table["edge"]}:
        sys.exit(f"layout picture: the clk_core net of {database_path} does not reach the H-tree taps")
    count["layers"] = sorted({wire[0] for wire in table["wire"]})
    if len(count["layers"]) < 2:
        sys.exit(f"layout picture: {database_path} has signal wires on {len(count['layers'])} layers, "
                 "so it is not routed")
    return count


class Picture:
    def __init__(self, die, legend_width):
        import klayout.db as db

        self.db = db
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("sic")
        self.layers = {}
        self.die = db.DBox(*die)
        self.step = self.die.height() / 18
        self.rows = 0
        self.shapes("extent").insert(db.DBox(self.die.left, self.die.bottom - 2 * self.step,
                                             self.die.right + legend_width * self.step, self.die.top))
        corners = [self.die.p1, db.DPoint(self.die.left, self.die.top), self.die.p2,
                   db.DPoint(self.die.right, self.die.bottom), self.die.p1]
        self.shapes("die").insert(db.DPath(corners, 0.5))

    def shapes(self, name):
        if name not in self.layers:
            self.layers[name] = self.layout.layer(self.db.LayerInfo(name))
        return self.top.shapes(self.layers[name])

    def text(self, text, x, y):
        self.shapes("labels").insert(self.db.DText(text, self.db.DTrans(self.db.DVector(x, y))))

    def legend(self, name, text, line_width=None):
        db = self.db
        x = self.die.right + self.step
        y = self.die.top - (self.rows + 1) * self.step
        self.rows += 1
        if line_width:
            middle = y + 0.3 * self.step
            self.shapes(name).insert(db.DPath([db.DPoint(x, middle), db.DPoint(x + 0.6 * self.step, middle)],
                                              line_width))
        else:
            self.shapes(name).insert(db.DBox(x, y, x + 0.6 * self.step, y + 0.6 * self.step))
        self.text(text, x + self.step, y + 0.3 * self.step)

    def save(self, image, caption, styles):
        import klayout.lay as lay

        self.text(caption, self.die.left, self.die.bottom - 1.2 * self.step)
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for name, style in [*styles, ("die", {"colour": 0xffffff}), ("labels", {"colour": 0xffffff})]:
            if name not in self.layers:
                continue
            props = lay.LayerPropertiesNode()
            props.source = f"{name}@1"
            props.frame_color = style.get("frame", style["colour"])
            props.fill_color = style["colour"]
            props.dither_pattern = 1 if style.get("hollow") else 0
            props.width = style.get("width", 0)
            props.fill_brightness = style.get("brightness", 0)
            props.frame_brightness = style.get("brightness", 0)
            view.insert_layer(view.end_layers(), props)
        for key, value in (("background-color", "#000000"), ("grid-visible", "false"), ("text-visible", "true"),
                           ("text-color", "#ffffff"), ("default-text-size", str(0.5 * self.step)),
                           ("text-font", "0"), ("text-point-mode", "false")):
            view.set_config(key, value)
        view.max_hier()
        view.zoom_fit()
        partial = image + ".new.png"
        view.save_image(partial, 1200, 700)
        os.replace(partial, image)
        print(f"picture: {image}, {os.path.getsize(image) // 1024} kB")


def clock_picture(table, count, image, caption):
    import klayout.db as db

    picture = Picture(table["die"], 9)

    for kind, *box in table["cell"]:
        picture.shapes(kind if kind in unit_colours else "other").insert(db.DBox(*box))
    for name, *box in table["macro"]:
        picture.shapes("macro").insert(db.DBox(*box))

    # tree lines, widest on the trunk and the H-tree
    widths = {"trunk": 1.6, "htree": 1.6, "tap": 0.8, "region": 0.35}
    for level, ax, ay, bx, by in table["edge"]:
        if (ax, ay) != (bx, by):
            picture.shapes(f"edge_{level}").insert(
                db.DPath([db.DPoint(ax, ay), db.DPoint(bx, by)], widths[level]))
    for kind, name, x, y in table["node"]:
        half = 2.2 if kind == "tap" else 1.2
        picture.shapes(f"node_{kind}").insert(db.DBox(x - half, y - half, x + half, y + half))
    for name, x, y in table["pin"]:
        picture.shapes("pin").insert(db.DBox(x - 2.5, y - 2.5, x + 2.5, y + 2.5))
        picture.text(f"{name} pin", x + 4, y + 3)

    for kind in unit_colours:
        if kind not in ("tap", "other", "clkgen") and kind in picture.layers:
            picture.legend(kind, kind)
    picture.legend("macro", "macro")
    picture.legend("edge_trunk", f"trunk ({count['trunk']} buffers)", widths["trunk"])
    picture.legend("edge_htree", f"H-tree ({count['branch']} buffers)", widths["htree"])
    picture.legend("node_tap", f"tap ({count['tap']})")
    picture.legend("edge_region", "tap to leaf trees", widths["region"])

    trunk = 0x00e0ff
    styles = [(kind, {"colour": colour, "brightness": -110})
              for kind, colour in unit_colours.items() if kind != "clkgen"]
    styles += [("clkgen", {"colour": 0xffffff, "brightness": -110}),
               ("macro", {"colour": 0x7090ff, "hollow": True, "width": 2}),
               ("edge_region", {"colour": 0xd0d0d0}), ("edge_tap", {"colour": 0xffffff}),
               ("edge_htree", {"colour": 0xffffff}), ("edge_trunk", {"colour": trunk}),
               ("node_trunk", {"colour": trunk}), ("node_branch", {"colour": 0xffffff}),
               ("node_tap", {"colour": 0xff2020, "frame": 0xffffff, "width": 1}),
               ("pin", {"colour": trunk, "frame": 0xffffff, "width": 1})]
    picture.save(image, caption, styles)


def routed_picture(table, count, image, caption):
    import klayout.db as db

    picture = Picture(table["die"], 7)

    for layer, *box in table["wire"]:
        picture.shapes(layer).insert(db.DBox(*box))
    for name, *box in table["macro"]:
        picture.shapes("macro").insert(db.DBox(*box))

    for layer in metal_colours:
        if layer in count["layers"]:
            picture.legend(layer, layer)
    picture.legend("macro", "macro")

    # lower layers first, so the sparse upper ones stay in sight
    styles = [(layer, {"colour": colour}) for layer, colour in metal_colours.items()]
    styles.append(("macro", {"colour": 0xffffff, "hollow": True, "width": 2}))
    picture.save(image, caption, styles)


def main():
    database_path, clock_image, routed_image = sys.argv[1:4]
    if not os.path.isfile(database_path):
        sys.exit(f"layout picture: {database_path} is missing")
    with tempfile.TemporaryDirectory() as folder:
        table_path = os.path.join(folder, "layout.tsv")
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "2", "-python",
                                 os.path.abspath(__file__), "--dump", database_path, table_path])
        if result.returncode or not os.path.isfile(table_path):
            sys.exit(f"layout picture: reading {database_path} failed (openroad exit {result.returncode})")
        table = read_table(table_path)
    count = check(table, database_path)
    name = os.path.basename(database_path)
    clock_picture(table, count, clock_image,
                  f"{name}: clk_core trunk from the southwest pin, H-tree and regional taps over the placed units "
                  "(scripts/layout_picture.py)")
    routed_picture(table, count, routed_image,
                   f"{name}: routed signal wires by layer ({count['layers'][0]} to {count['layers'][-1]}), "
                   "power grid not drawn (scripts/layout_picture.py)")


if sys.argv[1:2] == ["--dump"]:
    dump(sys.argv[2], sys.argv[3])
elif __name__ == "__main__":
    main()
