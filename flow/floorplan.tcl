source [file join [file dirname [info script]] common.tcl]

set db [ord::get_db]
set site_master NULL
foreach library [$db getLibs] {
  set site_master [$library findSite $site]
  if {$site_master ne "NULL"} break
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# CORE SIZE FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
set core_width [expr {$core_aspect * $core_height}]
puts [format "Netlist: cell area %.0f um2, %d macros of %.0f um2, core %.1f x %.1f um at %.0f%%" \
  $cell_area [llength $macros] $macro_area $core_width $core_height [expr {100 * $core_utilization}]]
lassign $core_size core_width core_height
puts [format "Core held at %.2f x %.2f um, %.1f%% of it for this netlist" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Row A is the widest row: its macros, channels and end gaps set a floor on the width.
proc row_masters {row} {
  set masters {}
  foreach slot $row {
    lappend masters [lindex $slot 0]
  }
  return $masters
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    stage_fail "no LEF for macro $name"
  }
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc row_extent {row} {
  set width 0.0
  set height 0.0
  foreach name [row_masters $row] {
    lassign [master_size $name] w h
    set width [expr {$width + $w}]
    set height [expr {max($height, $h)}]
  }
  return [list $width $height]
}

lassign [row_extent $row_a_macros] row_a_width row_a_height
lassign [row_extent $row_b_macros] row_b_width row_b_height
set row_a_need [expr {$row_a_width + ([llength $row_a_macros] - 1) * $channel_min_width + 2 * $row_end_gap}]
set row_b_need [expr {$row_b_width + ([llength $row_b_macros] - 1) * $channel_min_width + 2 * $row_end_gap}]
set width_need [expr {max($row_a_need, $row_b_need)}]
if {$core_width < $width_need} {
  puts [format "WARNING: core width %.1f um cannot hold the macro rows (%.1f um); widened at the same aspect" $core_width $width_need]
  set core_width [expr {$width_need + 2 * [llength $row_a_macros] * $site_width}]
  set core_height [expr {$core_width / $core_aspect}]
}
set height_need [expr {$band_b_height + $row_a_height + $row_b_height + $band_d_height + 2 * $macro_top_grid}]
if {$core_height < $height_need} {
  stage_fail [format "core height %.1f um cannot hold bands and macro rows (%.1f um)" $core_height $height_need]
}

# DIE AND ROWS
set core_width [snap_up $core_width $site_width]
set core_height [snap_up $core_height $row_height]
set core_x0 [snap_up $core_margin $site_width]
set core_y0 [snap_up $core_margin $row_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tech_dir/tracks.tcl

# The global router wants a track grid on every routing layer, li1 included,
# though no signal is routed there: missing grids come from the LEF pitch.
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$block findTrackGrid $layer] ne "NULL"} continue
  set x_pitch [um [$layer getPitchX]]
  set y_pitch [um [$layer getPitchY]]
  set x_offset [um [$layer getOffsetX]]
  set y_offset [um [$layer getOffsetY]]
  make_tracks [$layer getName] -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  puts "NOTE: tracks for [$layer getName] from its LEF pitch"
}
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_x1 $die_y1 $core_width $core_height $core_x0 $core_y0]

# MACRO PLACEMENT
# Macros spread evenly along a row: the width left over goes into its channels.
proc pick_macro {master_name pattern} {
  global macros placed_macros
  set by_name {}
  foreach inst $macros {
    lappend by_name [list [$inst getName] $inst]
  }
  foreach entry [lsort -dictionary -index 0 $by_name] {
    set inst [lindex $entry 1]
    if {[lsearch -exact $placed_macros $inst] >= 0} continue
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![string match $pattern [$inst getName]]} continue
    return $inst
  }
  stage_fail "no unplaced macro $master_name matching $pattern"
}

proc place_row {row row_name y_bottom} {
  global core_x0 core_x1 row_end_gap channel_min_width site_width
  global macro_top_grid macro_top_offset placed_macros
  lassign [row_extent $row] row_width
  set gaps [expr {[llength $row] - 1}]
  set channel [expr {($core_x1 - $core_x0 - 2 * $row_end_gap - $row_width - $site_width) / $gaps}]
  set channel [snap_down $channel $site_width]
  if {$channel < $channel_min_width} {
    stage_fail [format "row %s channels of %.1f um are under %.1f um" $row_name $channel $channel_min_width]
  }
  set x [snap_up [expr {$core_x0 + $row_end_gap}] $site_width]
  set index 0
  foreach slot $row {
    lassign $slot master_name pattern orientation
    set inst [pick_macro $master_name $pattern]
    lassign [master_size $master_name] width height
    # Each macro stands on the row's bottom edge, raised just enough to put
    # its top edge on the routing-friendly grid.
    set top [expr {[snap_up [expr {$y_bottom + $height - $macro_top_offset}] $macro_top_grid] + $macro_top_offset}]
    set y [expr {round(($top - $height) * 200.0) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed_macros $inst
    puts [format "Row %s slot %d: %s %s at (%.2f, %.2f) %s" $row_name $index [$inst getName] $master_name $x $y $orientation]
    set x [expr {$x + $width + $channel}]
    incr index
  }
  return $channel
}

set placed_macros {}
set channel_a [place_row $row_a_macros A [expr {$core_y0 + $band_b_height}]]

# Row B shares one bottom edge too, so that no macro leaves a notch in the
# spine below it. The tallest macro sets it, just under the top band.
set row_b_top [expr {[snap_down [expr {$core_y1 - $band_d_height - $macro_top_offset}] $macro_top_grid] + $macro_top_offset}]
set channel_b [place_row $row_b_macros B [expr {$row_b_top - $row_b_height}]]
if {[llength $placed_macros] != [llength $macros]} {
  stage_fail "[llength $macros] macros in the netlist, [llength $placed_macros] placed by the rows"
}
puts [format "Channels: row A %.2f um, row B %.2f um" $channel_a $channel_b]

# BLOCKAGES
# The row-end gaps keep the side pins of the end macros reachable. Soft
# blockages keep logic out of the channels, mouths included, since every
# route between the bands converges there.
proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc add_blockage {x0 y0 x1 y1 soft} {
  global block
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  if {$soft} {
    $blockage setSoft
  }
}

foreach row [list [lrange $placed_macros 0 [expr {[llength $row_a_macros] - 1}]] \
                  [lrange $placed_macros [llength $row_a_macros] end]] {
  lassign [macro_box [lindex $row 0]] x0 y0 x1 y1
  add_blockage $core_x0 [expr {$y0 - $macro_halo}] $x0 [expr {$y1 + $macro_halo}] 0
  lassign [macro_box [lindex $row end]] x0 y0 x1 y1
  add_blockage $x1 [expr {$y0 - $macro_halo}] $core_x1 [expr {$y1 + $macro_halo}] 0
  for {set i 0} {$i < [llength $row] - 1} {incr i} {
    lassign [macro_box [lindex $row $i]] lx0 ly0 lx1 ly1
    lassign [macro_box [lindex $row [expr {$i + 1}]]] rx0 ry0 rx1 ry1
    set bottom [expr {min($ly0, $ry0)}]
    set top [expr {max($ly1, $ry1)}]
    add_blockage $lx1 [expr {$bottom - $macro_halo}] $rx0 [expr {$top + $macro_halo}] 1
  }
}

# The table banks and the subject buffer face the spine with their busiest
# pins, and the trial routes were tightest along that face. A band above
# row A holds the cell density down there to leave room for pin access.
foreach inst [lrange $placed_macros 0 [expr {[llength $row_a_macros] - 1}]] {
  lassign [macro_box $inst] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu [expr {$y1 + $macro_halo}]] \
    [dbu $x1] [dbu [expr {$y1 + $macro_halo + $pin_face_band}]]]
  $blockage setSoft
  $blockage setMaxDensity $pin_face_density
}

# TAPS
# Row pieces too short for a tap are dropped, so the row-end gaps hold no cells.
tapcell -tapcell_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_segment

# PINS
proc ports_in_order {bases} {
  global block
  set ordered {}
  foreach base $bases {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list -1 $name]
      } elseif {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    if {[llength $bits] == 0} {
      stage_fail "no port $base"
    }
    foreach entry [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $entry 1]
    }
  }
  return $ordered
}

suppress_message PPL 70
set placed_pins {}
foreach group $pins_bottom {
  lassign $group name start end bases
  set ports [ports_in_order $bases]
  set x0 [expr {$core_x0 + $start * $core_width}]
  set step [expr {($end - $start) * $core_width / max(1, [llength $ports] - 1)}]
  set index 0
  foreach port $ports {
    place_pin -pin_name $port -layer $pin_layer_bottom -location [list [expr {$x0 + $index * $step}] 0] -force_to_die_boundary
    lappend placed_pins $port
    incr index
  }
  puts [format "Bottom pins %s: %d from x %.1f to %.1f um" $name [llength $ports] $x0 [expr {$x0 + ($index - 1) * $step}]]
}

set left_ports {}
foreach group $pins_left {
  lappend left_ports {*}[ports_in_order [lindex $group 1]]
}
set row_a_top [lindex [macro_box [lindex $placed_macros 0]] 3]
foreach inst [lrange $placed_macros 0 [expr {[llength $row_a_macros] - 1}]] {
  set row_a_top [expr {max($row_a_top, [lindex [macro_box $inst] 3])}]
}
set row_b_bottom [lindex [macro_box [lindex $placed_macros end]] 1]
foreach inst [lrange $placed_macros [llength $row_a_macros] end] {
  set row_b_bottom [expr {min($row_b_bottom, [lindex [macro_box $inst] 1])}]
}
set y0 [expr {$row_a_top + $pin_left_margin}]
set step [expr {($row_b_bottom - $pin_left_margin - $y0) / max(1, [llength $left_ports] - 1)}]
set index 0
foreach port $left_ports {
  place_pin -pin_name $port -layer $pin_layer_left -location [list 0 [expr {$y0 + $index * $step}]] -force_to_die_boundary
  lappend placed_pins $port
  incr index
}
puts [format "Left pins: %d from y %.1f to %.1f um" [llength $left_ports] $y0 [expr {$y0 + ($index - 1) * $step}]]

foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    stage_fail "port [$bterm getName] has no place in the pin order"
  }
}

# SCAN FLOP SWAP
# Every plain flop becomes its scan twin with SCE on scan_en. SCD is tied
# until the chains are stitched after global placement.
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable_net
}
set tie_master [$db findMaster $scan_tie_cell]
set tie_inst [odb::dbInst_create $block $tie_master scan_data_tie]
set tie_net [odb::dbNet_create $block scan_data_tie]
[$tie_inst findITerm $scan_tie_pin] connect $tie_net

set swapped 0
set left_plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] \
        && [lsearch -exact $clock_gate_cells $master_name] < 0} {
      lappend left_plain "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  [$scan_inst findITerm SCD] connect $tie_net
  incr swapped
}
puts "Scan swap: $swapped flops"

# Clock gates that synthesis inferred come with SCE tied off. It goes on
# scan_en, so that the gated flops shift, and a tie left without loads goes.
set rewired 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_gate_cells [[$inst getMaster] getName]] < 0} continue
  set test_enable [$inst findITerm SCE]
  set tied [$test_enable getNet]
  if {$tied eq $scan_enable_net} continue
  $test_enable disconnect
  $test_enable connect $scan_enable_net
  incr rewired
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {[lsearch -exact $tie_cells [[$driver getMaster] getName]] >= 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  }
}
puts "Clock gates put on scan_en: $rewired"

# Nothing may be inserted between the two stages of a synchronizer.
set held 0
foreach inst [$block getInsts] {
  if {![string match $synchronizer_first_stage [$inst getName]]} continue
  set q_net [[$inst findITerm Q] getNet]
  foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match $synchronizer_second_stage [[$iterm getInst] getName]]} {
      $q_net setDoNotTouch 1
      incr held
    }
  }
}
puts "Synchronizer links held: $held"
# Repair must not buffer the tie, whose loads the stitch takes over.
$tie_net setDoNotTouch 1
$tie_inst setDoNotTouch 1
if {[llength $left_plain] > 0} {
  stage_fail "sequential cells without a scan twin: [lrange $left_plain 0 9]"
}

save_stage
