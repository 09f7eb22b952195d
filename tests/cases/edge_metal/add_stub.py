import sys

import klayout.db as db

# A Metal3 wire of 0.2 x 0.62 um, 0.124 um2, below the slice's south row, as the router had drawn them
source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.cell("pcr_slice")
metal3 = layout.layer(30, 0)
top.shapes(metal3).insert(db.DBox(20.0, 0.32, 20.2, 0.94))
layout.write(target)
