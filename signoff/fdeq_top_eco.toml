include = ["signoff/fdeq_top.common.toml", "signoff/fdeq_top_eco.frozen.toml"]
design = "eco/design.json"

# The resynthesized netlist of the 1.1 RTL is the reference of the
# equivalence check, so the patched layout is proved against the new RTL.
[files]
synth = "build/fdeq_top_eco/synth/fdeq_top.v"
def = "build/fdeq_top_eco/final/fdeq_top.def"
gds = "build/fdeq_top_eco/final/fdeq_top.gds"

# PARTITION OF RELEASES 1.0 AND 1.1
[[macro]]
name = "fdeq_part"
lef = "build/fdeq_part/views/fdeq_part.lef"
gds = "build/fdeq_part/final/fdeq_part.gds"
lib = { slow = "build/fdeq_part/views/fdeq_part_slow.lib", fast = "build/fdeq_part/views/fdeq_part_fast.lib", typical = "build/fdeq_part/views/fdeq_part_typical.lib" }

# FROZEN BASE
# The routed 1.0 top, in the included [frozen] table. Only the cells that
# the patch removes and the registers it adds may differ there, besides the
# router's incremental wires.

# CROSSINGS OF THE ECO
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_hclk_reset_sync.meta", "u_fabric_hclk_reset_sync.rst_n_out"]
modes = ["func"]
reason = "the fabric reset enters the register port through its own reset synchronizer in hclk"

# ECO TARGETS
[[goal]]
figure = "cells_moved"
max = 0
