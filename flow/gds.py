import os
import sys

import klayout.db as db
import klayout.lay as lay

TECH = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN_DATATYPE = 2
DRAWN_DATATYPE = 0


def fail(message):
    print(f"GDS ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def read_def(def_file, lefs, cell_gds):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.map_file = os.path.join(TECH, "sg13g2.map")
    config.macro_layout_files = cell_gds
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


# The top's pin shapes land on the pin purpose alone. They are copied to the drawn metal, so that
# wires that end on a pin are not cut short in the streamed layout.
def draw_pins(layout, top):
    copied = 0
    for layer in METALS.values():
        pins = layout.find_layer(layer, PIN_DATATYPE)
        if pins is None:
            continue
        drawn = layout.layer(layer, DRAWN_DATATYPE)
        for shape in top.shapes(pins).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape)
                copied += 1
    return copied


def draw_picture(gds_file, png_file):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds_file, True)
    view.load_layer_props(os.path.join(TECH, "sg13g2.lyp"))
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1200, 750)


def main():
    if len(sys.argv) != 4:
        fail("usage: gds.py ROUTED.def OUT.gds OUT.png")
    def_file, gds_file, png_file = sys.argv[1:]
    lefs = [os.environ["FLOW_TECH_LEF"]] + os.environ["FLOW_CELL_LEFS"].split()
    cell_gds = os.environ["FLOW_CELL_GDS"].split()

    layout = read_def(def_file, lefs, cell_gds)
    top = layout.top_cell()
    if top is None or top.name != os.environ["FLOW_TOP"]:
        fail(f"the DEF's top cell is {top.name if top else 'missing'}, not {os.environ['FLOW_TOP']}")

    # Every cell that the top places must come from the kit's layouts, never from a LEF outline.
    # The reader makes a cell of each via that the DEF uses (VIA_ and the via's name).
    known = set()
    for path in cell_gds:
        known |= cell_names(path)
    children = [layout.cell(index) for index in top.each_child_cell()]
    used = {cell.name for cell in children}
    missing = sorted(name for name in used if name not in known and not name.startswith("VIA_"))
    if missing:
        fail(f"{len(missing)} cells without a layout in the kit's GDS: {', '.join(missing[:10])}")
    empty = sorted(cell.name for cell in children if cell.bbox().empty())
    if empty:
        fail(f"{len(empty)} empty cells: {', '.join(empty[:10])}")

    copied = draw_pins(layout, top)
    if copied == 0:
        fail("no pin shapes of the top were found to copy")

    os.makedirs(os.path.dirname(os.path.abspath(gds_file)), exist_ok=True)
    layout.write(gds_file)
    box = top.dbbox()
    print(f"wrote {gds_file}: {len(used)} cells under {top.name}, {copied} pin shapes drawn, "
          f"{box.width():.2f} x {box.height():.2f} um")

    draw_picture(gds_file, png_file)
    print(f"wrote {png_file}")


if __name__ == "__main__":
    main()
