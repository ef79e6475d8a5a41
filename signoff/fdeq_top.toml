include = "signoff/fdeq_top.common.toml"
design = "design.json"

[files]
synth = "build/fdeq_top/synth/fdeq_top.v"
def = "build/fdeq_top/final/fdeq_top.def"
gds = "build/fdeq_top/final/fdeq_top.gds"
