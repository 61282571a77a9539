include = ["signoff/hsp_engine.limits.toml", "signoff/hsp_engine.common.toml"]
design = "design.json"

[vars]
layout = "build/pnr/final"

[files]
synth = "build/synth/hsp_engine.v"
def = "$layout.def"
gds = "$layout.gds"

# RELEASE 1.4 TARGETS
# Release 1.3 (run r24) had 12.96 mW in its clock network, 149.40 mW in all,
# +2.476 ns of setup slack, 0.822 ns of clock skew, 0.373 ns of port skew
# and 42,180 placed cells. Release 1.2 (run r22) had 17.25 mW, 154.36 mW,
# +2.038 ns, 0.533 ns and 44,298 placed cells.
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

[[goal]]
figure = "port_skew_ns"
max = 0.25
