include = "signoff/fdeq_top.common.toml"
design = "eco/design_1_2.json"

# Release 1.2 keeps the 1.1 top's layout and netlist and takes the 1.2
# partition. Only the GDS is merged again, with the partition's new GDS.
[files]
synth = "build/fdeq_top_eco/synth/fdeq_top.v"
def = "build/fdeq_top_1_2/final/fdeq_top.def"
gds = "build/fdeq_top_1_2/final/fdeq_top.gds"

# PARTITION OF RELEASE 1.2
[[macro]]
name = "fdeq_part"
lef = "build/fdeq_part_eco/views/fdeq_part.lef"
gds = "build/fdeq_part_eco/final/fdeq_part.gds"
lib = { slow = "build/fdeq_part_eco/views/fdeq_part_slow.lib", fast = "build/fdeq_part_eco/views/fdeq_part_fast.lib", typical = "build/fdeq_part_eco/views/fdeq_part_typical.lib" }
report = "build/signoff/fdeq_part_eco/report.json"

# FROZEN BASE
# The routed top of release 1.1, by its routed netlist. Its DEF is the final
# layout itself, which the command does not take as a start, so the layout's
# own kinds rest on make top-1-2-def-check, which holds the DEF to release
# 1.1's byte for byte.
[frozen]
start = "build/fdeq_top_eco/final/fdeq_top.v"
keep = ["ports", "netlist", "logic", "clock_tree"]
reason = "release 1.2 changes only the partition; the top's cells and connections stay those of release 1.1"

# CROSSINGS OF RELEASE 1.1
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_hclk_reset_sync.meta", "u_fabric_hclk_reset_sync.rst_n_out"]
modes = ["func"]
reason = "the fabric reset enters the register port through its own reset synchronizer in hclk"

# TARGETS OF THE RELEASE
# Moved cells and rerouted nets need a layout as the start, so they rest on
# the DEF check with the rest of the layout.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
