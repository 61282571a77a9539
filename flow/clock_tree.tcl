source [file join [file dirname [info script]] common.tcl]

# Options that only the router's own build takes come from its hook file.
set clock_tree_options {}
set hold_repair_options {}
if {[env_or PNR_HOOKS ""] ne ""} {
  source $::env(PNR_HOOKS)
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# CORNERS
source $flow_dir/corners.tcl
free_scan_enable

# conb_1 beside some cells breaks npc.2, so it keeps a site clear each side.
set_placement_padding -masters $scan_tie_cell -left 1 -right 1

# CLOCK TREE
# The gated branches behind the sdlclkp cells are balanced with the free
# ones.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_buffer $clock_tree_buffer -apply_ndr $clock_ndr {*}$clock_tree_options

# A clock with only a few registers can be left without a tree. Its port
# then drives register pins directly, which sign-off refuses.
foreach clock_port {clk s_axi_aclk} {
  set net [[$block findBTerm $clock_port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr direct
    }
  }
  if {$direct > 0} {
    puts "$clock_port drives $direct registers directly, buffering it"
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer \
      -buffer_name ${clock_port}_root -net_name ${clock_port}_root
  }
}

# TIMING AFTER THE TREE
# With the tree in place the SDC's port budgets count from the mean clock
# arrival at the registers, so it is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_enable
estimate_parasitics -placement

# CLOCK BALANCE
# The AXI clock's tree is far smaller than the core clock's, and the two are
# timed together with 12.5 ns between them. Clock buffers at the AXI root
# bring its mean arrival up to the core clock's at the slow corner.
set axi_root [[$block findBTerm s_axi_aclk] getNet]
for {set stage 0} {$stage < $clock_balance_stages} {incr stage} {
  set lag [expr {[mean_clock_arrival clk $slow_corner] - [mean_clock_arrival s_axi_aclk $slow_corner]}]
  puts [format "clock balance: s_axi_aclk %.3f ns ahead of clk" $lag]
  if {$lag < $clock_balance_step} break
  insert_buffer -net [$axi_root getName] -buffer_cell $clock_balance_buffer \
    -buffer_name axi_clock_delay -net_name axi_clock_delay
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_corners "tree built:"
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
report_clock_skew -setup
report_clock_skew -hold

# REPAIR AND LEGALIZE
repair_timing -setup -setup_margin $setup_margin_cts
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_connect

# SCAN ENABLE
# scan_en reaches every flop and clock gate, so its buffer tree is walked
# and each of its nets held to the fanout limit.
proc enable_tree {net depth} {
  set loads 0
  set widest 0
  set deepest $depth
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__buf_* $master] || [string match *__inv_* $master] || [string match *__clkbuf_* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [enable_tree [$output getNet] [expr {$depth + 1}]] sub_loads sub_widest sub_depth
          incr loads $sub_loads
          set widest [expr {max($widest, $sub_widest)}]
          set deepest [expr {max($deepest, $sub_depth)}]
        }
      }
    } else {
      incr loads
    }
  }
  set fanout [expr {[llength [$net getITerms]] - 1 + ([llength [$net getBTerms]] > 0)}]
  return [list $loads [expr {max($widest, $fanout)}] $deepest]
}
lassign [enable_tree [[$block findBTerm scan_en] getNet] 0] enable_loads enable_widest enable_depth
puts "scan_en tree: $enable_loads loads, $enable_depth levels, widest net $enable_widest"

# REPORTS
report_corners "tree repaired:"
report_clock_skew -setup
report_clock_skew -hold
report_timing_files cts
report_design_area

if {$enable_widest > $enable_fanout_limit} {
  stage_fail "a net of the scan_en tree drives $enable_widest pins"
}

save_stage
