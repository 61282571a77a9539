set "::so::activity(clk)" {1.6e+08 0.5}
set "::so::activity(enable)" {2e+07 0.25}
set "::so::activity(u_gate.u_cell.GCLK)" {4e+07 0.125}
set "::so::activity(u_count\[0\]\$_DFF_P_.CLK)" {1.6e+08 0.5}
set "::so::activity(u_count\[0\]\$_DFF_P_.D)" {2e+07 0.5}
set "::so::activity(u_count\[0\]\$_DFF_P_.Q)" {2e+07 0.5}
set "::so::activity(u_count\[1\]\$_DFF_P_.CLK)" {4e+07 0.125}
set "::so::activity(u_count\[1\]\$_DFF_P_.D)" {1e+07 0.5}
set "::so::activity(u_count\[1\]\$_DFF_P_.Q)" {1e+07 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
