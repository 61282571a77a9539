include = ["signoff/hsp_engine.limits.toml", "signoff/hsp_engine.common.toml"]
design = "design.json"

[vars]
layout = "build/pnr/final"

[files]
synth = "build/synth/hsp_engine.v"
def = "$layout.def"
gds = "$layout.gds"

# RELEASE 1.3 TARGETS
# Release 1.2 (run r22) had 17.25 mW in its clock network, 154.36 mW in all,
# +2.038 ns of setup slack, 0.533 ns of clock skew and 44,298 placed cells.
[[goal]]
figure = "clock_power_mw"
max = 13.0

[[goal]]
figure = "power_mw"
max = 150.0

[[goal]]
figure = "setup_slack_ns"
min = 2.037

[[goal]]
figure = "clock_skew_ns"
max = 0.40

[[goal]]
figure = "placed_cells"
max = 44298
