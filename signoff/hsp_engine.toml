include = ["signoff/hsp_engine.limits.toml", "signoff/hsp_engine.common.toml"]
design = "design.json"

[vars]
layout = "build/pnr/final"

[files]
synth = "build/synth/hsp_engine.v"
def = "$layout.def"
gds = "$layout.gds"

# RELEASE 1.5 TARGETS
# Release 1.4 (run r28) had 14.28 mW in its clock network, 150.76 mW in all,
# +2.354 ns of setup slack, 0.395 ns of clock skew, 0.154 ns of port skew
# and 42,178 placed cells. Release 1.3 (run r24) had 12.96 mW and 149.40 mW,
# so the power goal asks for less than either.
[[goal]]
figure = "clock_power_mw"
max = 13.0

[[goal]]
figure = "power_mw"
max = 149.0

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
