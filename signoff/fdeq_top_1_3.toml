include = "signoff/fdeq_top.common.toml"
design = "design.json"

# Release 1.3 is a new layout of the top around the partition of release
# 1.2, so it has no frozen base.
[files]
synth = "build/fdeq_top/synth/fdeq_top.v"
def = "build/fdeq_top/final/fdeq_top.def"
gds = "build/fdeq_top/final/fdeq_top.gds"

# PARTITION OF RELEASE 1.2
[[macro]]
name = "fdeq_part"
lef = "build/fdeq_part_eco/views/fdeq_part.lef"
gds = "build/fdeq_part_eco/final/fdeq_part.gds"
lib = { slow = "build/fdeq_part_eco/views/fdeq_part_slow.lib", fast = "build/fdeq_part_eco/views/fdeq_part_fast.lib", typical = "build/fdeq_part_eco/views/fdeq_part_typical.lib" }
report = "build/signoff/fdeq_part_eco/report.json"

# TARGETS OF THE RELEASE
# The top's own cells and its own power at the workload: the partitions
# count as macros, each with its own run's power.
[[goal]]
figure = "placed_cells"
max = 25000

[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 15.9
