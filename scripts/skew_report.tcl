set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/block.tcl
set stage $::env(STAGE)                 ;# cts, groute or final
set corner $::env(CORNER)
set tech_dir $::env(TECH_DIR)
source $tech_dir/kit.tcl
source $tech_dir/cells.tcl
set_thread_count 4

proc report_fail {message} {
  puts "ERROR: $message"
  exit 1
}

if {[lsearch -exact {cts groute final} $stage] < 0} {
  report_fail "STAGE must be cts, groute or final, not $stage"
}

# DESIGN AT ONE CORNER
# The SDC's derates stay on, since the skew is read as timing sees it.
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
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
switch -- $stage {
  cts {
    source $flow_dir/rc_table.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  groute {
    source $flow_dir/rc_table.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route"
  }
  final {
    set spef $::env(SPEF_IN)
    if {![file exists $spef]} {
      report_fail "no parasitics file $spef"
    }
    read_spef $spef
    set parasitics "read from [file tail $spef]"
  }
}

proc um {value} {
  return [expr {double($value) / [$::block getDefUnits]}]
}

# CLOCK TREE
# Each cell of a clock network is filed under its level, found from its
# name or master, with its parent and its output pin. Every sink (register,
# latch or SRAM clock pin) is filed under the cell that drives it.
proc cell_level {inst parent_level} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $::clock_gate_cells $master] >= 0} { return gate }
  if {[string match *_root* $name]} { return root }
  if {[string match *_delay* $name]} { return delay }
  if {[string match clock_branch* $name]} {
    return [expr {$parent_level eq "root" ? "trunk" : "branch"}]
  }
  if {[string match clock_tap* $name]} { return tap }
  if {[string match clock_mid* $name]} { return mid }
  if {[string match clock_leaf* $name]} { return leaf }
  return other
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

set level [dict create]
set parent [dict create]
set clock_of [dict create]
set output_pin [dict create]
set sink_parent [dict create]
set sink_object [dict create]
set sink_inst [dict create]
set sink_clock [dict create]
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    report_fail "no clock port $port in $::env(DB_IN)"
  }
  set pending [list [list [$bterm getNet] $port port]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net driver driver_level
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$inst getName]
      if {[$master isBlock] || ([$master isSequential] && [lsearch -exact $clock_gate_cells [$master getName]] < 0)} {
        set object [sta::db_to_sta_pin $iterm]
        set pin [get_full_name $object]
        dict set sink_parent $pin $driver
        dict set sink_object $pin $object
        dict set sink_inst $pin $inst
        dict set sink_clock $pin $port
        continue
      }
      set output [output_iterm $inst]
      if {$output eq ""} continue
      set inst_level [cell_level $inst $driver_level]
      dict set level $name $inst_level
      dict set parent $name $driver
      dict set clock_of $name $port
      dict set output_pin $name [sta::db_to_sta_pin $output]
      lappend pending [list [$output getNet] $name $inst_level]
    }
  }
}

# A clock whose root or leaves are missing has not been through the clock
# tree stage, and its clock gates alone would pass for a tree.
foreach port $clock_ports {
  set kinds [lsort -unique [lmap {cell clock} $clock_of {expr {$clock eq $port ? [dict get $level $cell] : [continue]}}]]
  if {"root" ni $kinds || "leaf" ni $kinds} {
    report_fail "clock $port has no clock tree in $::env(DB_IN) (cells: [join $kinds {, }])"
  }
  set off_leaf 0
  dict for {pin clock} $sink_clock {
    if {$clock eq $port && [dict get $level [dict get $sink_parent $pin]] ni {leaf delay}} {
      incr off_leaf
    }
  }
  if {$off_leaf > 0} {
    report_fail "clock $port has $off_leaf sinks on no leaf in $::env(DB_IN)"
  }
}

# The cells from the root down to a sink, and the tree's own names for them.
proc tree_path {pin} {
  set path {}
  set cell [dict get $::sink_parent $pin]
  while {[dict exists $::parent $cell]} {
    set path [linsert $path 0 $cell]
    set cell [dict get $::parent $cell]
  }
  return $path
}

proc short_path {cells} {
  set names {}
  foreach cell $cells {
    if {[lsearch -exact {root trunk delay} [dict get $::level $cell]] < 0} {
      lappend names [string map {clock_ {} u_cell gate} $cell]
    }
  }
  return [join $names /]
}

# ARRIVALS
# Late and early arrivals carry the derates. The nominal ones come from a
# second update with the derates unset, at the end of this script.
set cell_late [dict create]
set cell_early [dict create]
dict for {cell pin} $output_pin {
  dict set cell_late $cell [get_property $pin arrival_max_rise]
  dict set cell_early $cell [get_property $pin arrival_min_rise]
}
set sink_late [dict create]
set sink_early [dict create]
dict for {pin object} $sink_object {
  dict set sink_late $pin [get_property $object arrival_max_rise]
  dict set sink_early $pin [get_property $object arrival_min_rise]
}

# TIMED PAIRS
# The worst setup and hold path of every endpoint whose two ends are clock
# sinks. Skew is counted against the check: launch late minus capture early
# for setup, capture late minus launch early for hold, less CRPR.
proc launch_pin {path} {
  foreach pin [$path pins] {
    set name [get_full_name $pin]
    if {[dict exists $::sink_parent $name]} {
      return $name
    }
  }
  return ""
}

set pairs {}
foreach delay {max min} {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set role [$end check_role]
    if {[lsearch -exact {setup hold} $role] < 0} continue
    set launch [launch_pin [$end path]]
    set target [$end target_clk_path]
    if {$launch eq "" || $target eq "NULL"} continue
    set capture [get_full_name [$target pin]]
    if {![dict exists $sink_parent $capture]} continue
    set crpr [expr {abs([$end check_crpr]) * 1e9}]
    if {$role eq "setup"} {
      set skew [expr {[dict get $sink_late $launch] - [dict get $sink_early $capture] - $crpr}]
    } else {
      set skew [expr {[dict get $sink_late $capture] - [dict get $sink_early $launch] - $crpr}]
    }
    lappend pairs [list $skew $role $launch $capture $crpr [expr {[$end slack] * 1e9}]]
  }
}
if {[llength $pairs] == 0} {
  report_fail "no timed path joins two clock sinks"
}
set pairs [lsort -real -decreasing -index 0 $pairs]

# PORT REGISTERS
# The registers that a data input reaches, or that drive a data output,
# within one cycle, found from the timed paths of the ports.
set data_inputs {}
set data_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact [concat $clock_ports {rst_n s_axi_aresetn}] $name] >= 0 || [string match scan_* $name]} continue
  if {[lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend data_inputs $name
  } else {
    lappend data_outputs $name
  }
}

set port_registers [dict create]
if {[llength $data_inputs] > 0} {
  foreach end [find_timing_paths -from [get_ports $data_inputs] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set target [$end target_clk_path]
    if {$target eq "NULL"} continue
    set pin [get_full_name [$target pin]]
    if {[dict exists $sink_parent $pin]} {
      dict lappend port_registers $pin [get_full_name [$end startpoint]]
    }
  }
}
if {[llength $data_outputs] > 0} {
  foreach end [find_timing_paths -to [get_ports $data_outputs] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [launch_pin [$end path]]
    if {$pin ne ""} {
      dict lappend port_registers $pin [get_full_name [$end pin]]
    }
  }
}
if {[dict size $port_registers] == 0} {
  report_fail "no register is fed by or drives a data port"
}

# NOMINAL ARRIVALS
unset_timing_derate
set cell_nominal [dict create]
dict for {cell pin} $output_pin {
  dict set cell_nominal $cell [get_property $pin arrival_max_rise]
}
# A lockup latch opens on the falling edge, and that edge's arrival counts,
# as in the sign-off's spread. SRAM clock pins count for the mean only.
set sink_nominal [dict create]
dict for {pin object} $sink_object {
  set arrival [get_property $object arrival_max_rise]
  if {[string match */GATE_N $pin]} {
    set clock [lindex [get_property $object clocks] 0]
    set arrival [expr {[get_property $object arrival_max_fall] - [get_property $clock period] / 2.0}]
  }
  dict set sink_nominal $pin $arrival
}

# PAIR DETAILS
# The common cell is the last one that both tree paths share. Unshared
# depth is the nominal clock delay below it on either side.
proc common_cell {first second} {
  set common ""
  foreach a $first b $second {
    if {$a ne $b} break
    set common $a
  }
  return $common
}

proc divergence {common} {
  if {$common eq ""} { return clocks }
  switch -- [dict get $::level $common] {
    root - trunk - delay { return trunk }
    branch { return branch }
    tap { return tap }
    gate - mid { return gate/mid }
    leaf { return leaf }
  }
  return other
}

set details {}
foreach pair $pairs {
  lassign $pair skew role launch capture crpr slack
  set launch_path [tree_path $launch]
  set capture_path [tree_path $capture]
  set common [common_cell $launch_path $capture_path]
  set launch_nominal [dict get $sink_nominal $launch]
  set capture_nominal [dict get $sink_nominal $capture]
  if {$role eq "setup"} {
    set nominal [expr {$launch_nominal - $capture_nominal}]
    set launch_arrival [dict get $sink_late $launch]
    set capture_arrival [dict get $sink_early $capture]
  } else {
    set nominal [expr {$capture_nominal - $launch_nominal}]
    set launch_arrival [dict get $sink_early $launch]
    set capture_arrival [dict get $sink_late $capture]
  }
  if {$common eq ""} {
    set common_nominal 0.0
    set common_text "-"
  } else {
    set common_nominal [dict get $cell_nominal $common]
    set common_text [format "%s %.3f/%.3f" $common [dict get $cell_late $common] [dict get $cell_early $common]]
  }
  lappend details [list $skew $role $launch $capture $crpr $slack $nominal [expr {$skew - $nominal}] \
    $launch_arrival $capture_arrival $launch_nominal $capture_nominal $common $common_text \
    [expr {$launch_nominal - $common_nominal}] [expr {$capture_nominal - $common_nominal}] \
    [short_path $launch_path] [short_path $capture_path] [divergence $common]]
}

# SUBTREES
# Nominal arrivals of the sinks below each tap, gate and mid buffer.
set below [dict create]
dict for {pin cell} $sink_parent {
  set arrival [dict get $sink_nominal $pin]
  while {[dict exists $level $cell]} {
    if {[lsearch -exact {tap gate mid} [dict get $level $cell]] >= 0} {
      dict lappend below $cell $arrival
    }
    set cell [dict get $parent $cell]
  }
}
if {[dict size $below] == 0} {
  report_fail "no tap, gate or mid buffer drives a sink"
}

proc summary {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  return [list [llength $values] $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
}

proc net_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# Location, master, fanout and wire of a cell's output net. The wire is
# the routed length where the net is routed, else the pin box.
proc cell_facts {cell} {
  set inst [$::block findInst $cell]
  set box [$inst getBBox]
  set net [[output_iterm $inst] getNet]
  set fanout [expr {[llength [$net getITerms]] - 1}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [format "%.0f routed" [um [$wire getLength]]]
  } else {
    set length [format "%.0f box" [net_box $net]]
  }
  return [list [format "(%.0f, %.0f)" [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] $fanout $length]
}

set subtree_rows {}
dict for {cell values} $below {
  lappend subtree_rows [list [dict get $clock_of $cell] [dict get $level $cell] $cell {*}[summary $values]]
}

# Mean stage delay by level, so that an end's own stages can be compared.
set stage_sum [dict create]
set stage_count [dict create]
dict for {cell cell_level} $level {
  set up [dict get $parent $cell]
  set input [expr {[dict exists $cell_nominal $up] ? [dict get $cell_nominal $up] : 0.0}]
  set key "[dict get $clock_of $cell] $cell_level"
  dict set stage_sum $key [expr {([dict exists $stage_sum $key] ? [dict get $stage_sum $key] : 0.0) \
    + [dict get $cell_nominal $cell] - $input}]
  dict incr stage_count $key
}

set clock_mean [dict create]
set clock_summary [dict create]
foreach port $clock_ports {
  set values {}
  set registers {}
  dict for {pin clock} $sink_clock {
    if {$clock ne $port} continue
    lappend values [dict get $sink_nominal $pin]
    set inst [[sta::sta_to_db_pin [dict get $sink_object $pin]] getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend registers [dict get $sink_nominal $pin]
    }
  }
  dict set clock_mean $port [lindex [summary $values] 2]
  dict set clock_summary $port [summary $registers]
}

# REPORT
# Names are printed without the database's escapes.
set report [open $::env(REPORT_OUT) w]
proc line {text} {
  puts $::report [string map {\\ {}} $text]
}

line "skew report: $stage ([file tail $::env(DB_IN)]) at $corner, parasitics $parasitics"
line "(ns, rising edge; arrivals late/early with the SDC's derates, nominal without)"
line ""
line "WORST PAIRS"
line "[llength $details] timed pairs, worst path of each endpoint, setup and hold"
line "skew = nominal + variation; variation = derates less CRPR"
line "unshared = nominal clock delay below the common cell, launch and capture side"
line ""
set rank 0
foreach detail [lrange $details 0 19] {
  lassign $detail skew role launch capture crpr slack nominal variation launch_arrival capture_arrival \
    launch_nominal capture_nominal common common_text launch_unshared capture_unshared launch_tree capture_tree where
  incr rank
  line [format "%2d %-5s skew %.3f = nominal %.3f + variation %.3f  crpr %.3f  slack %.3f  diverge at %s" \
    $rank $role $skew $nominal $variation $crpr $slack $where]
  line [format "   launch  %-58s %s  arrival %.3f nominal %.3f unshared %.3f" \
    [file dirname $launch] [dict get $sink_clock $launch] $launch_arrival $launch_nominal $launch_unshared]
  line "           $launch_tree"
  line [format "   capture %-58s %s  arrival %.3f nominal %.3f unshared %.3f" \
    [file dirname $capture] [dict get $sink_clock $capture] $capture_arrival $capture_nominal $capture_unshared]
  line "           $capture_tree"
  line "   common  $common_text (late/early)"
}

# Divergence of the worst 200 pairs, and the whole set's ends
set histogram [dict create]
foreach where {trunk branch tap gate/mid leaf clocks other} {
  dict set histogram $where 0
}
foreach detail [lrange $details 0 199] {
  dict incr histogram [lindex $detail end]
}
line ""
line "divergence of the worst [llength [lrange $details 0 199]] pairs:"
dict for {where count} $histogram {
  line [format "  %-9s %4d" $where $count]
}

set worst [dict create]
foreach detail $details {
  lassign $detail skew role launch capture crpr slack nominal variation
  set same_clock [expr {[dict get $sink_clock $launch] eq [dict get $sink_clock $capture]}]
  foreach {key value} [list {*}[expr {$same_clock ? [list same_clock_variation $variation] : {}}] "${role}_skew" $skew nominal_late [expr {$role eq "setup" ? $nominal : -$nominal}] \
      nominal_early [expr {$role eq "setup" ? $nominal : -$nominal}] variation $variation] {
    set better [expr {$key eq "nominal_early" ? "<" : ">"}]
    if {![dict exists $worst $key] || [expr "$value $better [lindex [dict get $worst $key] 0]"]} {
      dict set worst $key [list $value [file dirname $launch] [file dirname $capture]]
    }
  }
}
line ""
line "worst figures over all [llength $details] pairs:"
foreach {key text} {setup_skew "setup skew" hold_skew "hold skew" nominal_late "nominal launch minus capture, most positive" \
    nominal_early "nominal launch minus capture, most negative" variation "variation alone" \
    same_clock_variation "variation alone, same clock"} {
  if {[dict exists $worst $key]} {
    lassign [dict get $worst $key] value launch capture
    line [format "  %-45s %7.3f  %s -> %s" $text $value $launch $capture]
  }
}

line ""
line "SUBTREES"
line "nominal arrivals of the sinks below each tap, gate and mid buffer"
line [format "%-10s %-5s %-44s %6s %7s %7s %7s %7s" clock level cell sinks min mean max spread]
foreach row [lsort -real -index 5 $subtree_rows] {
  line [format "%-10s %-5s %-44s %6d %7.3f %7.3f %7.3f %7.3f" {*}$row]
}

# The ends of each clock, with the stages on their path against the mean
# stage of the level.
set ends {}
foreach port $clock_ports {
  foreach kind {tap {gate mid}} {
    set rows {}
    foreach row [lsort -real -index 5 $subtree_rows] {
      if {[lindex $row 0] eq $port && [lsearch -exact $kind [lindex $row 1]] >= 0} {
        lappend rows $row
      }
    }
    if {[llength $rows] == 0} continue
    lappend ends [list earliest [lindex $rows 0]]
    if {[llength $rows] > 1} {
      lappend ends [list latest [lindex $rows end]]
    }
  }
}
line ""
line "ends, with each stage on the path (stage delay against the level's mean)"
foreach end $ends {
  lassign $end which row
  lassign $row clock kind cell count low mean high
  line [format "%s %s %s %s: %d sinks, mean %.3f (%.3f to %.3f)" $which $clock $kind $cell $count $mean $low $high]
  set path {}
  set up $cell
  while {[dict exists $level $up]} {
    set path [linsert $path 0 $up]
    set up [dict get $parent $up]
  }
  # A balance chain is shown as its last cell and its length.
  set chain 0
  foreach step $path {
    if {[dict get $level $step] eq "delay" && [dict get $level [lindex $path [expr {[lsearch -exact $path $step] + 1}]]] eq "delay"} {
      incr chain
      continue
    }
    set up [dict get $parent $step]
    set input [expr {[dict exists $cell_nominal $up] ? [dict get $cell_nominal $up] : 0.0}]
    set key "$clock [dict get $level $step]"
    lassign [cell_facts $step] place master fanout length
    set kind [dict get $level $step]
    set mean [expr {[dict get $stage_sum $key] / [dict get $stage_count $key]}]
    if {$kind eq "delay"} {
      set kind "delay [expr {$chain + 1}]x"
      set input 0.0
      set mean [expr {$mean * ($chain + 1)}]
    }
    line [format "   %-8s %-40s %-17s %3d loads %6s um %-14s arrival %.3f stage %.3f mean %.3f" \
      $kind $step $master $fanout [lindex $length 0] $place [dict get $cell_nominal $step] \
      [expr {[dict get $cell_nominal $step] - $input}] $mean]
  }
}

line ""
line "PORT REGISTERS"
line "registers fed by or driving a data port within one cycle, nominal arrival against the clock's mean"
line [format "%-10s %7s %7s %7s %7s" clock sinks mean spread "port skew"]
set port_skew [dict create]
foreach port $clock_ports {
  dict set port_skew $port 0.0
}
set port_rows {}
dict for {pin ports} $port_registers {
  set clock [dict get $sink_clock $pin]
  set offset [expr {[dict get $sink_nominal $pin] - [dict get $clock_mean $clock]}]
  dict set port_skew $clock [expr {max([dict get $port_skew $clock], abs($offset))}]
  set inst [dict get $sink_inst $pin]
  lappend port_rows [list $clock [file dirname $pin] [regsub {\[[0-9]+\]$} [lindex $ports 0] {}] \
    [dict get $sink_nominal $pin] $offset [short_path [tree_path $pin]] \
    [format "(%.0f, %.0f)" [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]]]]
}
foreach port $clock_ports {
  lassign [dict get $clock_summary $port] count low mean high spread
  line [format "%-10s %7d %7.3f %7.3f %7.3f" $port $count $mean $spread [dict get $port_skew $port]]
}
set groups [dict create]
foreach row $port_rows {
  dict lappend groups "[lindex $row 0] [lindex $row 2]" $row
}
line ""
line [format "%-10s %-16s %5s %7s %7s %5s %5s" clock port registers earliest latest taps gates]
foreach key [lsort [dict keys $groups]] {
  set rows [dict get $groups $key]
  set offsets [lsort -real [lmap row $rows {lindex $row 4}]]
  set taps [lsort -unique [lmap row $rows {lindex [split [lindex $row 5] /] end-2}]]
  set parents [lsort -unique [lmap row $rows {lindex [split [lindex $row 5] /] end-1}]]
  line [format "%-10s %-16s %5d %+7.3f %+7.3f %5d %5d" {*}$key [llength $rows] [lindex $offsets 0] [lindex $offsets end] \
    [llength $taps] [llength $parents]]
}
line ""
line [format "%-10s %-44s %-16s %7s %7s  %-14s %s" clock register port arrival offset place tree]
foreach row [lsort -real -index 4 $port_rows] {
  lassign $row clock register ports arrival offset tree place
  line [format "%-10s %-44s %-16s %7.3f %+7.3f  %-14s %s" $clock $register $ports $arrival $offset $place $tree]
}
close $report

set figures [open $::env(FIGURES_OUT) w]
puts $figures "stage $stage"
puts $figures "corner $corner"
puts $figures "parasitics [string map {" " _} $parasitics]"
puts $figures "pairs [llength $details]"
foreach key {setup_skew hold_skew nominal_late nominal_early variation same_clock_variation} {
  if {[dict exists $worst $key]} {
    puts $figures [format "worst_%s_ns %.3f" $key [lindex [dict get $worst $key] 0]]
  }
}
dict for {where count} $histogram {
  puts $figures "worst200_diverge_[string map {/ _} $where] $count"
}
foreach port $clock_ports {
  puts $figures [format "%s_spread_ns %.3f" $port [lindex [dict get $clock_summary $port] 4]]
  puts $figures [format "%s_mean_ns %.3f" $port [dict get $clock_mean $port]]
  puts $figures [format "%s_port_skew_ns %.3f" $port [dict get $port_skew $port]]
}
close $figures
