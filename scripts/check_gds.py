# GDS readback
import os
import sys

import klayout.db


def fail(message):
    print(f"check_views: FAIL, {message}")
    sys.exit(1)


path, top_name = sys.argv[1], sys.argv[2]
if not os.path.isfile(path):
    fail(f"{path} is missing")
if os.path.getsize(path) == 0:
    fail(f"{path} is empty")
print(f"check_views: reading {os.path.basename(path)} as gds", flush=True)

layout = klayout.db.Layout()
try:
    layout.read(path)
except Exception as error:
    fail(f"{path} does not read: {error}")

# Exactly one top cell, named after the design, with shapes in it
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"top cells are {tops}, expected {top_name} alone")
box = layout.top_cell().dbbox()
if box.empty() or box.width() == 0 or box.height() == 0:
    fail(f"{top_name} is empty")
print(f"check_views: PASS, {top_name} is the only top cell, over {layout.cells()} cells, "
      f"{box.width():.3f} by {box.height():.3f} um")
