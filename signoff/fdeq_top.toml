include = "signoff/fdeq_top.common.toml"
design = "design.json"

[files]
synth = "build/fdeq_top/synth/fdeq_top.v"
def = "build/fdeq_top/final/fdeq_top.def"
gds = "build/fdeq_top/final/fdeq_top.gds"

# PARTITION OF RELEASES 1.0 AND 1.1
[[macro]]
name = "fdeq_part"
lef = "build/fdeq_part/views/fdeq_part.lef"
gds = "build/fdeq_part/final/fdeq_part.gds"
lib = { slow = "build/fdeq_part/views/fdeq_part_slow.lib", fast = "build/fdeq_part/views/fdeq_part_fast.lib", typical = "build/fdeq_part/views/fdeq_part_typical.lib" }
