include = ["signoff/hsp_engine.limits.toml", "signoff/hsp_engine.common.toml"]
design = "eco/design.json"

[vars]
layout = "build/eco/pnr/final"

[files]
synth = "build/eco/synth/hsp_engine.v"
def = "$layout.def"
gds = "$layout.gds"

# FROZEN
# The functional ECO starts from the routed release 1.1 database, which make
# builds from the frozen RTL and flow.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = [
  # registers and macros whose cones the patch changed; bank test bits whose unchanged cones were
  # copied again, since the cone comparison could not prove them equal; the three registers that
  # follow removed ones in scan chain 7
  "u_bank0.test_high[2]", "u_bank0.test_low[1]", "u_bank0.test_low[2]", "u_bank2.test_high[2]",
  "u_bank3.test_high[1]", "u_bank3.test_high[2]", "u_bank3.test_low[1]", "u_bank3.test_low[2]",
  "u_extender.g_pair[0].u_right_lane.port_wdata[6]",
  "u_extender.g_pair[0].u_right_lane.port_write", "u_extender.g_pair[1].u_right_lane.port_write",
  "u_extender.g_pair[2].u_right_lane.port_write", "u_extender.g_pair[3].u_right_lane.port_write",
  "u_extender.u_matrix0.u_macro", "u_extender.u_matrix1.u_macro", "u_extender.u_matrix2.u_macro",
  "u_extender.u_matrix3.p0_rdata[7]", "u_extender.u_matrix3.u_macro",
  "u_extender.u_window_loader.query0_write_q", "u_extender.u_window_loader.u_query.u_macro",
  "u_regs.ack", "u_regs.ack_resp[0]", "u_regs.ack_resp[1]", "u_regs.matrix_busy",
  "u_regs.matrix_byte[0]", "u_regs.matrix_byte[1]", "u_regs.matrix_write_valid",
  "u_regs.query_write_data[24]", "u_regs.query_write_valid",
  # registers that the patch adds and removes
  "u_extender.g_pair[0].u_right_lane.g_writable.read_enable$_DFF_PN0_",
  "u_extender.g_pair[0].u_right_lane.port_enable$_DFF_PN0_",
  "u_extender.g_pair[1].u_right_lane.g_writable.read_enable$_DFF_PN0_",
  "u_extender.g_pair[1].u_right_lane.port_enable$_DFF_PN0_",
  "u_extender.g_pair[2].u_right_lane.g_writable.read_enable$_DFF_PN0_",
  "u_extender.g_pair[2].u_right_lane.port_enable$_DFF_PN0_",
  "u_extender.g_pair[3].u_right_lane.g_writable.read_enable$_DFF_PN0_",
  "u_extender.g_pair[3].u_right_lane.port_enable$_DFF_PN0_",
  "u_extender.u_window_loader.query0_enable_q$_DFF_PN0_",
  "u_extender.u_window_loader.query0_read_q$_DFF_PN0_", "u_regs.reset_history[0]$_DFF_P_",
  "u_regs.reset_history[1]$_DFF_P_", "u_regs.reset_history[2]$_DFF_P_",
  "u_regs.reset_history[3]$_DFF_P_", "u_regs.reset_history[4]$_DFF_P_",
  "u_regs.reset_history[5]$_DFF_P_",
  # cells of the release left without loads and removed
  "_21489_", "_21492_", "_21495_", "_21501_", "_23133_", "_23137_",
  "_23140_", "_23141_", "_23142_", "_23151_", "_23163_", "_23164_", "_23170_", "_23171_",
  "_23214_", "_23215_", "_23216_", "_35747_", "_35749_", "_35750_", "_39440_", "_39452_",
  "_39453_", "_39457_", "_39458_", "_39648_", "_39649_", "_39667_", "_39668_", "_39996_",
  "_40209_", "_40224_", "_40225_", "_40231_", "_41543_", "_41553_", "_41554_", "_41572_",
  "_41633_", "_41634_", "_41635_", "_41636_", "_41653_", "_41654_", "antbuf17660", "antbuf17726",
  "clkbuf_leaf_535_clk", "clkbuf_leaf_538_clk", "rebuffer3592", "rebuffer3593", "rebuffer3596",
  "rebuffer3597", "rebuffer3601", "rebuffer3602", "rebuffer3603", "rebuffer5735", "rebuffer6642",
  "rebuffer6643", "rebuffer6890", "rebuffer6891", "rebuffer7627", "rebuffer8203", "rebuffer9847",
  "rebuffer10957", "rebuffer10958", "rebuffer12493", "rebuffer13042", "rebuffer13043",
  "rebuffer13155", "rebuffer16044", "rebuffer16045"
]
reason = "the patch's cones are copied in from synthesis of the patched RTL, so their registers, the cells that they add and the release cells that they leave without loads differ; a removed register leaves scan chain 7, which changes the scan input of the register after it; the listed names come from the ECO stage's own report (build/eco/pnr/eco_changes.txt and build/eco/cones.log)"

# ECO TARGETS
# The patch's cones hold about 110 cells in synthesis. With the repair
# buffers of their nets and the release cells that they leave without loads,
# the ECO may change 350 cells, and no cell of the release may move. The
# router may change the wires of 750 nets (under 2% of the block), those of
# the patch and the neighbours it must move. Setup may lose 0.1 ns and hold
# 0.02 ns against release 1.1 (+2.037 and +0.071 ns), and the clock tree is
# left as it is.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 350

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 750

[[goal]]
figure = "setup_slack_ns"
min = 1.937

[[goal]]
figure = "hold_slack_ns"
min = 0.051

[[goal]]
figure = "clock_skew_ns"
max = 0.540

# FAULTS
# The frozen RTL in place of the patched copy: the cut-write runs must fail.
[[fault]]
name = "frozen_write_cut"
build = "sh -c 'patch -R -s -p1 -d build/eco/src -i \"$PWD/eco/rtl.patch\"'"
fails = "bench"
