kind = "block"
kit = "sky130hd"
cells = 68000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 8.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["s_axi_aclk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["clk", "s_axi_aclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.port]]
name = ["hit_*", "subj_*", "hsp_*"]
modes = ["func"]
input_ns = [0.2, 5.0]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.2, 12.5]
output_ns = [0.0, 12.5]

[[goal]]
figure = "bench_hits_per_cycle"
min = 3.9

[[goal]]
figure = "bench_cycles_per_extension"
max = 16.5

# Outline at RTL freeze: 1.6:1 at 45% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 5450000
max = 5530000
