set ::clock_tree_built [expr {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "propagated"}]
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count [env_or CHECK_THREADS 4]
source $flow_dir/corners.tcl
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

set parasitics [env_or PARASITICS extracted]   ;# placement, global_route, extracted or openrcx
set nets_out $::env(NETS_OUT)
set endpoints_out $::env(ENDPOINTS_OUT)
file mkdir [file dirname $nets_out] [file dirname $endpoints_out]

# PARASITICS
switch -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $rcx_rules($slow_corner)
    set spef [file rootname $nets_out].spef
    write_spef $spef
    read_spef -corner $slow_corner $spef
  }
  openrcx {
    extract_openrcx [file rootname $nets_out]_openrcx
  }
  default {
    stage_fail "PARASITICS must be placement, global_route, extracted or openrcx, not $parasitics"
  }
}
set scene [sta::find_scene $slow_corner]

# LAYERS
lassign [split $signal_layers -] bottom_layer top_layer
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set routing_layers {}
set cut_layers {}
set level 0
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set level [$layer getRoutingLevel]
    if {$level >= $bottom_level && $level <= $top_level} {
      lappend routing_layers [$layer getName]
    }
  } elseif {[$layer getType] eq "CUT" && $level >= $bottom_level - 1 && $level < $top_level} {
    lappend cut_layers [$layer getName]
  }
}

# ENDPOINTS
set paths [find_timing_paths -path_delay max -scenes $slow_corner -group_path_count 1000000 \
  -endpoint_path_count 1 -sort_by_slack]
set out [open $endpoints_out w]
puts $out "endpoint\tslack_ns"
foreach path $paths {
  puts $out "[get_full_name [get_property $path endpoint]]\t[format %.4f [get_property $path slack]]"
}
close $out

# NET CAPACITANCE
proc wire_caps {} {
  set caps {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net ne "NULL" && $sta_net ne ""} {
      dict set caps [$net getName] [expr {[$sta_net wire_capacitance $::scene max] * 1e15}]
    }
  }
  return $caps
}
set caps [wire_caps]

# GLOBAL-ROUTE LENGTHS
# The estimate's own length of each net on each layer is its capacitance
# with 1 fF/um on that layer and none on the others. These lengths include
# the pin stubs and gcell detours that the routed lengths lack, and the
# layers that the global router chose. The table is overwritten, so this
# comes after the slacks. Every other routing layer is zeroed, li1 and met5
# included, because the estimate leads a few stubs at the SRAM pins over
# met5.
proc layer_lengths {layer} {
  foreach other $::all_routing_layers {
    set_layer_rc -layer $other -capacitance [expr {$other eq $layer ? 1e-3 : 0.0}]
  }
  estimate_parasitics -global_routing
  return [wire_caps]
}

# Where the router prices wires by density, the same is done with all of a
# layer's value on isolated wires and then all on dense wires. Density
# stays in force once set, so the plain lengths come first, and only from a
# session without it.
set estimate_lengths {}
set density_columns {}
if {$parasitics eq "global_route"} {
  set all_routing_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend all_routing_layers [$layer getName]
    }
  }
  if {!$wire_density_in_force} {
    foreach layer $routing_layers {
      dict for {name cap} [layer_lengths $layer] {
        dict set estimate_lengths $name $layer $cap
      }
    }
  }
  if {[info commands set_wire_density] ne ""} {
    foreach {kind shares} {isolated {1 0} dense {0 1}} {
      foreach layer $all_routing_layers {
        set_wire_density $layer {*}$shares
      }
      foreach layer $routing_layers {
        lappend density_columns ${layer}_$kind
        dict for {name cap} [layer_lengths $layer] {
          dict set estimate_lengths $name ${layer}_$kind $cap
        }
      }
    }
  }
}

# ROUTED LENGTHS AND VIAS
# Via cuts are counted from each via's own boxes, so that a via array
# counts every cut.
proc via_cuts {via} {
  set key [$via getName]
  if {![info exists ::via_cut_cache($key)]} {
    set cuts {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        dict incr cuts [$layer getName]
      }
    }
    set ::via_cut_cache($key) $cuts
  }
  return $::via_cut_cache($key)
}

proc routed_shapes {net} {
  set lengths {}
  set cuts {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $cuts]
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict for {layer count} [via_cuts $via] {
        dict incr cuts $layer $count
      }
    } else {
      set dx [$shape getDX]
      set dy [$shape getDY]
      dict incr lengths [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  return [list $lengths $cuts]
}

proc value_or_zero {values key} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : 0}]
}

# NETS
set out [open $nets_out w]
puts $out [join [concat net cap_ff res_ohm coupling_ff $routing_layers $cut_layers $density_columns] \t]
dict for {name cap} $caps {
  set row [list $name [format %.4f $cap]]
  if {$parasitics eq "extracted"} {
    set net [$block findNet $name]
    lassign [routed_shapes $net] lengths cuts
    lappend row [format %.3f [$net getTotalResistance]] [format %.4f [$net getTotalCouplingCap]]
    foreach layer $routing_layers {
      lappend row [format %.3f [um [value_or_zero $lengths $layer]]]
    }
    foreach layer $cut_layers {
      lappend row [value_or_zero $cuts $layer]
    }
  } elseif {[dict exists $estimate_lengths $name]} {
    set lengths [dict get $estimate_lengths $name]
    lappend row - -
    foreach layer $routing_layers {
      lappend row [expr {$wire_density_in_force ? "-" : [format %.3f [value_or_zero $lengths $layer]]}]
    }
    lappend row {*}[lrepeat [llength $cut_layers] -]
    foreach column $density_columns {
      lappend row [format %.3f [value_or_zero $lengths $column]]
    }
  } else {
    lappend row - - {*}[lrepeat [expr {[llength $routing_layers] + [llength $cut_layers] + [llength $density_columns]}] -]
  }
  puts $out [join $row \t]
}
close $out

puts "dumped [dict size $caps] nets and [llength $paths] endpoints with $parasitics parasitics"
if {[dict size $caps] == 0 || [llength $paths] == 0} {
  stage_fail "nothing to dump from $::env(DB_IN)"
}
