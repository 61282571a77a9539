# CLOCKS
create_clock -name clk -period 12.5 [get_ports clk]

# The AXI clock comes from the card's clock generator with its rising edges
# on every other clk edge, so both clocks are timed together.
create_clock -name s_axi_aclk -period 25.0 -waveform {0.0 12.5} [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their delays get twice the margin.
# Their masters are found from the design's memory instances.
foreach master [get_lib_cells -of_objects [get_cells -hierarchical -filter is_memory *]] {
  set_timing_derate -early -cell_delay 0.90 $master
  set_timing_derate -late -cell_delay 1.10 $master
}

# TEST PORTS
# In functional mode scan is off and the reset synchronisers are in use.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# The SRAMs' own 0.04 ns limit on address and mask pins is met by no cell.
# This design limit holds those pins instead, at half the library default.
set_max_transition 0.75 [current_design]
set_max_fanout 20 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Hits, subject stream and HSPs (neighbour block, abutted)
set outside [at_mean_arrival clk]
set stream_inputs [get_ports -filter "direction == input" {hit_* subj_* hsp_*}]
set stream_outputs [get_ports -filter "direction == output" {hit_* subj_* hsp_*}]
set_input_delay {*}$outside -max 5.0 $stream_inputs
set_input_delay {*}$outside -min 0.2 $stream_inputs
set_output_delay {*}$outside -max 5.6 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# AXI4-Lite (host bridge across the die)
set outside [at_mean_arrival s_axi_aclk]
set axi_inputs [get_ports -filter "direction == input" {s_axi_aw* s_axi_w* s_axi_araddr* s_axi_arvalid s_axi_bready s_axi_rready}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max 12.5 $axi_inputs
set_input_delay {*}$outside -min 0.2 $axi_inputs
set_output_delay {*}$outside -max 12.5 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# Scan data. The tester drives the scan ports in shift mode only, and the
# chains are stitched after layout. In this mode they keep the budget of
# the abutted ports, so their paths to the chain ends stay timed: a chain
# end can lie across the die from its left-edge pin.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.2 [get_ports scan_in*]
set_output_delay {*}$outside -max 5.6 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# ASYNCHRONOUS RESETS
# rst_n and s_axi_aresetn are asynchronous to both clocks and enter each
# domain through a two-flop synchroniser, so they get a bound on their
# delay to the synchroniser instead of a clocked budget, and no hold check.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
