source [file join [file dirname [info script]] common.tcl]

# SUPPLY NETS
foreach {net kind} [list $power_net POWER $ground_net GROUND] {
  if {[$block findNet $net] eq "NULL"} {
    set supply [odb::dbNet_create $block $net]
    $supply setSpecial
    $supply setSigType $kind
  }
}
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# The met5 straps run on over the SRAMs and drop onto their met4 supply pins.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# SUPPLY PINS
# The block is fed only at both ends of its met5 straps.
set die [$block getDieArea]
set met5 [$tech findLayer met5]
set pin_length [dbu $supply_pin_length]
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set pins 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
      foreach {edge x0 x1} [list left [$die xMin] [expr {[$die xMin] + $pin_length}] \
                                 right [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        if {[$wire xMin] > $x0 || [$wire xMax] < $x1} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x0 [$wire yMin] $x1 [$wire yMax]
        $bpin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  puts "Supply $net_name: $pins pins on met5 strap ends"
  if {$pins == 0} {
    stage_fail "no met5 strap of $net_name reaches the die edge"
  }
}

# CHECKS
foreach net_name [list $power_net $ground_net] {
  check_power_grid -net $net_name
}

save_stage
