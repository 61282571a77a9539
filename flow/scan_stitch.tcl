source [file join [file dirname [info script]] common.tcl]

set db [ord::get_db]
set core [$block getCoreArea]
set scan_masters [dict values $scan_twins]

# CLOCK DOMAINS
# A flop's domain is the clock port reached by walking back from its CLK pin
# through buffers, inverters and clock gates.
proc clock_source {net} {
  global clock_cache
  if {[info exists clock_cache($net)]} {
    return $clock_cache($net)
  }
  set source unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq "unknown"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [[$pin getMTerm] getName] [$pin getNet]
        }
      }
      if {[dict exists $inputs CLK]} {
        set source [clock_source [dict get $inputs CLK]]
      } elseif {[llength $inputs] == 2} {
        set source [clock_source [lindex $inputs 1]]
      } else {
        set source "unknown:[$inst getName]"
      }
    }
  }
  set clock_cache($net) $source
  return $source
}

set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [clock_source $clock_net]
  if {[string match unknown* $domain]} {
    stage_fail "flop [$inst getName] has no clock port behind it ($domain)"
  }
  lappend flops $inst
  set flop_domain($inst) $domain
}
if {[llength $flops] < $scan_chain_count} {
  stage_fail "only [llength $flops] scan flops"
}

# SYNCHRONIZER PAIRS
# A first stage is stitched straight into its own second stage, so the pair
# moves through the ordering as one unit and never ends a chain.
set follower [dict create]
foreach inst $flops {
  if {![string match $synchronizer_first_stage [$inst getName]]} continue
  set q_net [[$inst findITerm Q] getNet]
  set second NULL
  foreach iterm [$q_net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match $synchronizer_second_stage [$load getName]] \
        && [info exists flop_domain($load)]} {
      set second $load
    }
  }
  if {$second eq "NULL"} {
    stage_fail "synchronizer first stage [$inst getName] drives no second stage"
  }
  dict set follower $inst $second
}
set seconds [dict values $follower]
puts "Synchronizer pairs kept together: [dict size $follower]"

# ORDER
# Each domain is ordered along a serpentine of horizontal bands from the
# bottom of the core, largest domain first. The sequence is then cut into
# chains of equal length, so only the chain that spans the boundary between
# domains needs a lockup latch.
set band [dbu $scan_band_height]
set domains {}
foreach inst $flops {
  dict lappend domains $flop_domain($inst) $inst
}
set domain_order {}
dict for {domain members} $domains {
  lappend domain_order [list $domain [llength $members]]
}
set sequence {}
foreach entry [lsort -integer -decreasing -index 1 $domain_order] {
  set keyed {}
  foreach inst [dict get $domains [lindex $entry 0]] {
    if {[lsearch -exact $seconds $inst] >= 0} continue
    lassign [$inst getLocation] x y
    set row [expr {($y - [$core yMin]) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  # Sort by position along the band first, then by band: the last sort wins.
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    lappend sequence $inst
    if {[dict exists $follower $inst]} {
      lappend sequence [dict get $follower $inst]
    }
  }
  puts "Domain [lindex $entry 0]: [lindex $entry 1] flops"
}

# Cut points: the first (count % chains) chains take one flop more. A cut
# that would part a synchronizer pair takes the flop before the pair into
# the next chain instead.
set total [llength $sequence]
set base [expr {$total / $scan_chain_count}]
set extra [expr {$total % $scan_chain_count}]
set cut 0
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set end [expr {$cut + $length}]
  if {$end < $total && [dict exists $follower [lindex $sequence [expr {$end - 1}]]]} {
    set move [expr {$end - 2}]
    while {[dict exists $follower [lindex $sequence $move]] || [lsearch -exact $seconds [lindex $sequence $move]] >= 0} {
      incr move -1
    }
    set moved [lindex $sequence $move]
    set sequence [linsert [lreplace $sequence $move $move] $end $moved]
  }
  lappend chains [lrange $sequence $cut [expr {$end - 1}]]
  set cut $end
}

# STITCH
proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    stage_fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set tie_net [$block findNet scan_data_tie]
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch 0
  [$block findInst scan_data_tie] setDoNotTouch 0
}

set lockup_master [$db findMaster $scan_lockup_cell]
set report [open $report_dir/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set data_net [port_net "scan_in\[$chain\]"]
  set previous NULL
  foreach inst $members {
    if {$previous ne "NULL" && $flop_domain($previous) ne $flop_domain($inst)} {
      # Lockup latch on the launching flop's clock, transparent while it is
      # low, so the capturing domain sees the bit half a cycle later.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $data_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set data_net [output_net $latch Q]
      puts $report "chain $chain lockup [$latch getName] $flop_domain($previous) -> $flop_domain($inst)"
      incr lockups
    }
    set scd [$inst findITerm SCD]
    set held [$data_net isDoNotTouch]
    $data_net setDoNotTouch 0
    $scd disconnect
    $scd connect $data_net
    $data_net setDoNotTouch $held
    set data_net [output_net $inst Q]
    set previous $inst
  }

  # The tie that held scan_out low in the netlist gives way to the chain.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set driver [$iterm getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        break
      }
    }
  }
  $out_port connect $data_net
  set domains_seen {}
  foreach inst $members {
    if {[lsearch -exact $domains_seen $flop_domain($inst)] < 0} {
      lappend domains_seen $flop_domain($inst)
    }
  }
  puts $report "chain $chain length [llength $members] domains {$domains_seen} first [[lindex $members 0] getName] last [[lindex $members end] getName]"
  puts [format "Chain %d: %d flops, domains %s" $chain [llength $members] $domains_seen]
}
close $report
puts "Lockup latches: $lockups"
global_connect

# The SCD tie has no loads left.
set tie_net [$block findNet scan_data_tie]
if {$tie_net ne "NULL"} {
  if {[llength [$tie_net getITerms]] > 1} {
    stage_fail "[expr {[llength [$tie_net getITerms]] - 1}] SCD pins still tied"
  }
  odb::dbInst_destroy [$block findInst scan_data_tie]
  odb::dbNet_destroy $tie_net
}

foreach inst [dict keys $follower] {
  foreach chain $chains {
    if {[lindex $chain end] eq $inst} {
      stage_fail "chain ends on synchronizer first stage [$inst getName]"
    }
  }
}

save_stage
