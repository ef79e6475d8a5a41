#!/usr/bin/env python3
import sys

import klayout.db

if len(sys.argv) != 2:
    sys.exit(f"usage: {sys.argv[0]} LAYOUT.gds")
path = sys.argv[1]

layout = klayout.db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    sys.exit(f"FAIL {path} cannot be read: {error}")

# A cell that is only referenced, with no structure of its own (a macro
# merged from its LEF alone), is listed too.
names = sorted(cell.name for cell in layout.each_cell())
if not names:
    sys.exit(f"FAIL {path} holds no cells")
print("\n".join(names))
