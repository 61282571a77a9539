related_clocks = [["clk", "s_axi_aclk"]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# The specification budgets the functional ports in func mode; shift mode
# keeps the same budgets. The scan ports get a quarter of the shift period in
# shift mode and the abutted ports' budget in func mode.
[[timing.port]]
name = ["hit_*", "subj_*", "hsp_*"]
modes = ["shift"]
input_ns = [0.2, 5.0]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.2, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.2, 5.0]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.2, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell of the library meets; the SDC's 0.75 ns design limit holds them"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "scan_mode routes both reset ports straight to the clears, and the tester holds them steady while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchroniser in each clock domain, and its level reaches the other domain only through a two-flop synchroniser without a clear"

# MACROS
# The layout uses run-time copies of the SRAM views with an antenna gate
# area on every input pin, which the kit's views lack.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/tech/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["sim/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/tech/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["sim/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 7 passes from the clk domain to the s_axi_aclk domain"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register access is a whole 32-bit word, so the byte address bits are ignored as the interface specifies"

# EQUIVALENCE
[[retimed]]
registers = ["u_extender.u_left_unit.*", "u_extender.u_right_unit.*"]
reason = "synthesis re-encodes the prefix, peak and fall registers of the two X-drop units, which the register-by-register comparison with the RTL cannot follow; make equivalence proves the placed netlist equal to the RTL with registers unpaired"
