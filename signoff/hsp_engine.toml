include = ["signoff/hsp_engine.limits.toml", "signoff/hsp_engine.common.toml"]
design = "design.json"

[vars]
layout = "build/pnr/final"

[files]
synth = "build/synth/hsp_engine.v"
def = "$layout.def"
gds = "$layout.gds"

# RELEASE 1.7 TARGETS
# Power is taken over the workload's throughput window (see [power] below).
# The power goals of release 1.5 (149.0 mW for the block and 13.0 mW for the
# clock network, over the whole run) are scaled by the ratio of the window
# figure to the whole-run figure of the workload on release 1.6's layout
# (run r39), and rounded down to 0.1 mW:
#   block          149.0 x 173.256 / 145.163 = 177.84, so 177.8 mW
#   clock network   13.0 x  18.609 /  12.792 =  18.91, so  18.9 mW
# Release 1.4 (run r28) had 14.28 mW in its clock network, 150.76 mW in all,
# +2.354 ns of setup slack, 0.395 ns of clock skew, 0.154 ns of port skew
# and 42,178 placed cells, all over the whole run.
[[goal]]
figure = "clock_power_mw"
max = 18.9

[[goal]]
figure = "power_mw"
max = 177.8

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

# POWER WINDOW
# Power and the static drop are taken between the rising edges that open and
# close the throughput window, which the workload prints.
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
