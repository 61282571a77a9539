source [file join [file dirname [info script]] common.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Every port that switches gets a buffer of its own before placement.
# buffer_ports leaves out the ports held by case analysis, so scan_mode is
# buffered by hand. The scan ports are buffered once the chains are
# stitched, so their nets are held until then.
set scan_port_nets {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend scan_port_nets [$bterm getNet]
    [$bterm getNet] setDoNotTouch 1
  }
}
buffer_ports -inputs -outputs
foreach net $scan_port_nets {
  $net setDoNotTouch 0
}
set mode_net [[$block findBTerm scan_mode] getNet]
insert_buffer -net [$mode_net getName] -buffer_cell $port_buffer \
  -buffer_name scan_mode_port -net_name scan_mode_port

# Timing repair takes out buffers that it finds useless, port buffers
# included, so the net between each port and its buffer is held. Global
# placement would draw each buffer towards its loads and leave the held net
# long, so the buffer is put just inside the core at its pin and kept there
# while the rest is placed.
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 1
      || [lsearch -exact $scan_port_nets $net] >= 0} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[regexp {__buf_\d+$} [[$inst getMaster] getName]]} {
    $net setDoNotTouch 1
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend port_buffers $inst
  }
}
puts "port buffers held at their pins: [llength $port_buffers]"

# TIE CELLS
# Synthesis leaves buffers behind some tie cells to reach loads far apart,
# and their long wires break the slew limit, which sign-off checks on
# constant nets too. Each load gets a tie cell of its own instead. The SCD
# tie is held, since the stitch takes over its loads.
proc tie_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[tie_buffers [$output getNet]]
        }
      }
    }
  }
  return $found
}
set behind_ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_tie_cell} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend behind_ties {*}[tie_buffers [$iterm getNet]]
    }
  }
}
puts "buffers behind tie cells: [llength $behind_ties]"
if {[llength $behind_ties] > 0} {
  remove_buffers {*}[get_cells $behind_ties]
}
foreach port [list [lindex $tie_high_port 1] [lindex $tie_low_port 1]] {
  repair_tie_fanout -separation $tie_separation [get_name [get_libs sky130_fd_sc_hd__$slow_corner]]/$scan_tie_cell/$port
}
set ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_tie_cell} {
    incr ties
  }
}
set scd_loads [expr {[llength [[$block findNet scan_data_tie] getITerms]] - 1}]
puts "tie cells: $ties, SCD tie loads: $scd_loads"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven \
  -density $placement_density -random_seed $placement_seed \
  -pad_left $cell_padding -pad_right $cell_padding

foreach inst $port_buffers {
  $inst setPlacementStatus PLACED
}

# The partial blockages along the pin faces guide global placement only.
# DEF readers refuse a blockage that is both soft and partial, so they go.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage
