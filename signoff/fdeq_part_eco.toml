include = ["signoff/fdeq_part.limits.toml", "signoff/fdeq_part.common.toml", "signoff/fdeq_part_eco.frozen.toml"]
design = "eco/fdeq_part.json"

# The resynthesized netlist of the 1.2 RTL is the reference of the
# equivalence check, so the patched layout is proved against the new RTL.
[files]
synth = "build/fdeq_part_eco/synth/fdeq_part.v"
def = "build/fdeq_part_eco/final/fdeq_part.def"
gds = "build/fdeq_part_eco/final/fdeq_part.gds"

# FROZEN BASE
# The routed partition of releases 1.0 and 1.1, in the included [frozen]
# table. Only the tie cells that the patch removes may differ there,
# besides the added gate and the router's incremental wires.

# ECO TARGETS
[[goal]]
figure = "cells_moved"
max = 0
