include = ["signoff/fdeq_part.limits.toml", "signoff/fdeq_part.common.toml"]
design = "designs/fdeq_part.json"

[files]
synth = "build/fdeq_part/synth/fdeq_part.v"
def = "build/fdeq_part/final/fdeq_part.def"
gds = "build/fdeq_part/final/fdeq_part.gds"
