import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
strap = layout.layer(134, 0)
top.shapes(strap).insert(db.DBox(100.0, 100.0, 110.0, 110.0))
layout.write(target)
print(f"wrote {target} with one TopMetal2 box in {top.name}")
