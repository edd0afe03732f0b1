include = ["signoff/meq_top.limits.toml", "signoff/meq_top.common.toml"]
design = "design.json"

[files]
synth = "build/meq_top/1_synth.v"
def = "build/meq_top/final.def"
gds = "build/meq_top/final.gds"

