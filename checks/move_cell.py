import sys

import klayout.db as db

# a copy of a GDS with one standard cell shifted by a site, to show that the comparison fails
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith("sg13g2_nand2_1"):
        instance.transform(db.DTrans(db.DVector(0.48, 0.0)))
        print(f"moved {layout.cell(instance.cell_index).name} at {instance.dcplx_trans}")
        break
else:
    raise SystemExit("no sg13g2_nand2_1 instance found")
layout.write(sys.argv[2])
