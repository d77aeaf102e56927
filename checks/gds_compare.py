import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_PROPERTIES = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

# the wiring stack that a metal-only change may touch, from Metal1 up
METAL_STACK = re.compile(r"^(Metal[1-5]|TopMetal[12]|Via[1-4]|TopVia[12])\.")


def layer_names():
    names = {}
    for entry in ElementTree.parse(LAYER_PROPERTIES).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        match = re.match(r"^(\d+)/(\d+)", source or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        raise SystemExit(f"{path}: {len(top)} top cells, expected one")
    return layout, top[0]


# placements of the cells that draw below Metal1; vias are wiring and may move
def placements(layout, top, names):
    front_end = [index for index in layout.layer_indexes()
                 if not METAL_STACK.match(names.get((layout.get_info(index).layer, layout.get_info(index).datatype), "?"))]
    drawing = {}
    found = set()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.cell_index() not in drawing:
            drawing[cell.cell_index()] = any(not cell.bbox_per_layer(index).empty() for index in front_end)
        if drawing[cell.cell_index()]:
            found.add((cell.name, str(instance.dcplx_trans)))
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare two revisions of a GDS layer by layer.")
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--report", required=True, help="table of every layer and datatype")
    args = parser.parse_args(argv)

    names = layer_names()
    base, base_top = read(args.base)
    respin, respin_top = read(args.respin)
    if base.dbu != respin.dbu:
        raise SystemExit(f"database units differ: {base.dbu} and {respin.dbu}")

    # hierarchical regions, so that identical cells are compared once
    store = db.DeepShapeStore()
    layers = set()
    for layout in (base, respin):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))

    rows = []
    failures = []
    for layer, datatype in sorted(layers):
        name = names.get((layer, datatype), f"unnamed {layer}/{datatype}")
        regions = []
        for layout, top in ((base, base_top), (respin, respin_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        old, new = regions
        removed = (old - new).merged()
        added = (new - old).merged()
        xor_area = (old ^ new).area() * base.dbu * base.dbu
        wiring = bool(METAL_STACK.match(name))
        changed = added.count() > 0 or removed.count() > 0 or xor_area > 0
        status = "changed" if changed else "same"
        if changed and not wiring:
            status = "FAIL"
            failures.append(name)
        rows.append((f"{layer}/{datatype}", name, "wiring" if wiring else "below Metal1",
                     old.count(), new.count(), added.count(), removed.count(), xor_area, status))

    moved = placements(base, base_top, names) ^ placements(respin, respin_top, names)
    with open(args.report, "w") as out:
        out.write(f"base   {args.base}\nrespin {args.respin}\n\n")
        out.write(f"{'layer':<9} {'name':<22} {'class':<13} {'base':>9} {'respin':>9} "
                  f"{'added':>7} {'removed':>7} {'xor um2':>12} status\n")
        for row in rows:
            out.write("{:<9} {:<22} {:<13} {:>9} {:>9} {:>7} {:>7} {:>12.3f} {}\n".format(*row))
        out.write(f"\nplacements of cells drawn below Metal1 that differ: {len(moved)}\n")
        for cell, trans in sorted(moved)[:20]:
            out.write(f"  {cell} {trans}\n")
        wiring_changed = sum(1 for row in rows if row[2] == "wiring" and row[8] == "changed")
        verdict = "passed" if not failures and not moved else "FAILED"
        out.write(f"\nlayers {len(rows)}, wiring layers changed {wiring_changed}, "
                  f"layers below Metal1 changed {len(failures)}: gds comparison {verdict}\n")
    print(open(args.report).read())
    return 0 if verdict == "passed" else 1


if __name__ == "__main__":
    sys.exit(main())
