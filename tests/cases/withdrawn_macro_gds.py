#!/usr/bin/env python3
import sys

import klayout.db

# A layout that places the withdrawn 128x64 register file, written
# compressed, so that the withdrawn-macro check must find it by cell.
layout = klayout.db.Layout()
top = layout.create_cell("withdrawn_macro_case")
macro = layout.create_cell("fakeregfile_128x64")
top.insert(klayout.db.CellInstArray(macro.cell_index(), klayout.db.Trans()))
layout.write(sys.argv[1])
