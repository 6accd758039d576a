#!/usr/bin/env python3
# ============================================================================
# move_cell.py : copy of a layout with one standard cell moved
# ============================================================================
"""Usage: move_cell.py IN.gds OUT.gds

The standard cell nearest the lower left corner, fillers and taps aside, is
moved right by one placement site (54 nm).
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
site = round(0.054 / layout.dbu)

cells = [instance for instance in top.each_inst()
         if "_ASAP7_75t_" in instance.cell.name
         and not instance.cell.name.startswith(("FILLER", "TAPCELL", "DECAP"))]
if not cells:
    sys.exit(f"no standard cell in {sys.argv[1]}")
instance = min(cells, key=lambda instance: (instance.bbox().bottom, instance.bbox().left))
print(f"moved {instance.cell.name} at {instance.bbox().left * layout.dbu:.3f}, "
      f"{instance.bbox().bottom * layout.dbu:.3f} um by {site * layout.dbu:.3f} um")
instance.transform(db.Trans(site, 0))

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(sys.argv[2], save)
