include = ["signoff/hsp_engine.limits.toml", "signoff/hsp_engine.common.toml"]
design = "design.json"

[vars]
layout = "build/pnr/final"

[files]
synth = "build/synth/hsp_engine.v"
def = "$layout.def"
gds = "$layout.gds"
