set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/block.tcl

proc stage_fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Each corner's timing view is written in a session of its own, with only
# that corner's Liberty loaded: with several corners in one session, the
# fast view took the slow clock-to-output times. A session of mode shift
# reads the parasitics that the func session of its corner wrote, and
# writes that mode's timing view, and at the slow corner its SDC.
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set view_dir $::env(VIEW_DIR)
set work_dir $view_dir/work
file mkdir $work_dir
source $tech_dir/kit.tcl
source $tech_dir/cells.tcl
set_thread_count $thread_count

if {![info exists lib_$corner] || ![info exists rcx_rules($corner)]} {
  stage_fail "no library or extraction rules for corner $corner"
}
if {$mode ni {func shift}} {
  stage_fail "unknown mode $mode"
}

# TECHNOLOGY AND LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty [set lib_$corner]
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $::env(DB_IN)

# PARASITICS
set spef $view_dir/${design_name}_$corner.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $rcx_rules($corner)
  write_spef $spef
}
read_spef $spef

# CONSTRAINTS
# The sessions read the mode's SDC without its set_driving_cell lines. A
# driving cell named from the slow library would be counted into every arc
# of the model, and the integrating block gives its own drivers.
set sdc_file constraints/$mode.sdc
set kept {}
foreach line [split [read_text $sdc_file] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
set session_sdc $work_dir/${mode}_$corner.sdc
write_text $session_sdc [join $kept \n]
if {[string match *set_driving_cell* [read_text $session_sdc]]} {
  stage_fail "$session_sdc still names a driving cell"
}
set ::clock_tree_built 1
read_sdc $session_sdc

# A load set after the parasitics is timed wrongly until they are read again.
read_spef $spef

# MODE SDC
# The written SDC holds the constraints as read, with the port budgets
# counted from a named register clock pin, so it stands alone.
proc write_mode_sdc {path} {
  write_sdc $path
  foreach pattern {{^\s*source\M} {set_driving_cell}} {
    if {[regexp -line $pattern [read_text $path]]} {
      stage_fail "$path does not stand alone: it matches $pattern"
    }
  }
}

if {$mode eq "shift" && $corner eq $slow_corner} {
  write_mode_sdc $view_dir/${design_name}_shift.sdc
}

report_worst_slack -max
report_worst_slack -min

# TIMING VIEW
# The func views keep the names of release 1.0, and the other modes carry
# the mode in their name.
set model_name [expr {$mode eq "func" ? "${design_name}_$corner" : "${design_name}_${mode}_$corner"}]
write_timing_model -library_name $model_name $view_dir/$model_name.lib

if {$mode ne "func" || $corner ne $slow_corner} {
  exit 0
}

# CORNER-FREE VIEWS
# The abstract, netlists, SDC and pin order are the same at every corner
# and are written with the slow view. The abstract blocks met5 over the
# whole die, its supply pins included, and is cut back by
# scripts/lef_supply_pins.py.
write_abstract_lef -bloat_occupied_layers $work_dir/${design_name}_abstract.lef
write_verilog -remove_cells [concat $tap_cells $decap_cells $fill_cells] $view_dir/$design_name.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $view_dir/${design_name}_pg.v
write_mode_sdc $view_dir/${design_name}_func.sdc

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
      } else {
        stage_fail "pin [$bterm getName] is on neither the bottom nor the left edge"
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
