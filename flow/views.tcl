set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/block.tcl

proc stage_fail {message} {
  puts "ERROR: $message"
  exit 1
}

# Each corner's timing view is written in a session of its own, with only
# that corner's Liberty loaded: with several corners in one session, the
# fast view took the slow clock-to-output times.
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
source $tech_dir/kit.tcl
source $tech_dir/cells.tcl
set_thread_count $thread_count

set corner_library [set lib_$corner]
if {![info exists rcx_rules($corner)]} {
  stage_fail "no extraction rules for corner $corner"
}

# TECHNOLOGY AND LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $corner_library
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $::env(DB_IN)
set block [ord::get_db_block]

# CONSTRAINTS
# The views take the SDC without its set_driving_cell lines. A driving cell
# named from the slow library would be counted into every arc of the model,
# and the integrating block gives its own drivers.
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set source [open $sdc_file r]
set lines [split [read $source] \n]
close $source
set view_sdc $view_dir/${design_name}_views.sdc
set sink [open $view_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sink $line
  }
}
close $sink
set ::clock_tree_built 1
read_sdc $view_sdc

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules($corner)
write_spef $view_dir/${design_name}_$corner.spef
read_spef $view_dir/${design_name}_$corner.spef
report_worst_slack -max
report_worst_slack -min

# TIMING VIEW
write_timing_model -library_name ${design_name}_$corner $view_dir/${design_name}_$corner.lib

# CORNER-FREE VIEWS
# The abstract, netlist and SDC are the same at every corner and are written
# with the slow view.
if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  write_verilog -remove_cells [concat $tap_cells $decap_cells $fill_cells] $view_dir/$design_name.v
  write_sdc $view_dir/$design_name.sdc

  # PIN ORDER
  # One line a pin: edge, position along the edge in um, layer, name. Bottom
  # pins run left to right and left pins bottom to top.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDefUnits]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set layer [[$box getTechLayer] getName]
        if {$y <= [$die yMin] + 2 * $units} {
          lappend pins [list bottom $x $layer [$bterm getName]]
        } elseif {$x <= [$die xMin] + 2 * $units} {
          lappend pins [list left $y $layer [$bterm getName]]
        }
      }
    }
  }
  set channel [open $view_dir/$design_name.pin_order w]
  foreach pin [lsort -index 0 [lsort -integer -index 1 $pins]] {
    lassign $pin edge position layer name
    puts $channel [format "%-6s %10.3f %-5s %s" $edge [expr {double($position) / $units}] $layer $name]
  }
  close $channel
}
