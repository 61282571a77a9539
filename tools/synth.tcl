if {[llength $argv] < 5 || ![info exists ::env(TOP)] || $::env(TOP) eq ""} {
  puts stderr "usage: TOP=NAME gatesyn tools/synth.tcl TECH_DIR SDC OUTPUT_DIR THREADS SOURCES..."
  exit 2
}
lassign $argv tech sdc output threads
set top $::env(TOP)
set sources [lrange $argv 4 end]
source $tech/kit.tcl
source $tech/cells.tcl
file mkdir $output

set_thread_count $threads

# LIBRARIES
# The slow corner comes first and sets the units, the SRAMs come last.
read_liberty $slow_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_lef $tech_lef $cell_lef {*}$sram_lefs
set_dont_use $synthesis_dont_use_cells
set_tie_cells -high $tie_high_port -low $tie_low_port

# DESIGN RULES
# Every register of the RTL is kept by name and polarity, so that the
# equivalence check and the sign-off rtl check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
read_rtl -top $top {*}$sources
link_design

# The instantiated clock gates stay as written, also those whose enable
# turns out constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ *sdlclkp*"]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# The scan bypass of each reset synchroniser stays a mux of its own, so that
# case analysis on scan_mode cuts the raw reset from the logic behind it.
set reset_nets [get_nets -hierarchical *.sync_reset_n]
puts "synth: [llength $reset_nets] synchronised resets kept"
if {[llength $reset_nets]} {
  set_dont_touch $reset_nets
}

read_sdc -read_dir /opt/signoff $sdc

# CLOCK GATING
# Enables of registers become clock gates where synthesis finds them. Their
# test enable is left tied, and the floorplan puts it on scan_en like that
# of the instantiated gates. Any number of bits up to 32 may share a gate:
# the defaults gated the same 265 bits with 45 gates, and a limit of 32
# alone left 118 of them ungated in small sets.
set_clock_gating -cells [lindex $clock_gate_cells 0] -min_bits 1 -max_bits 32

# SYNTHESIS
file delete -force $output/stages
synthesize -stages $output/stages
write_netlist $output/$top.v

# REPORTS
report_results > $output/results.txt
report_cell_usage -flat > $output/cells.txt
report_checks -path_count 20 > $output/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/electrical.txt
