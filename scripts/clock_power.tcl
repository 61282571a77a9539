set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/block.tcl
set corner $::env(CORNER)
set tech_dir $::env(TECH_DIR)
source $tech_dir/kit.tcl
source $tech_dir/cells.tcl
set_thread_count 4

set supply_voltage 1.80                 ;# V at the typical corner, as sign-off reads power
set match_tolerance 0.01                ;# of the clock network's switching and total power

proc report_fail {message} {
  puts "ERROR: $message"
  exit 1
}

# POWER TABLE
# Sign-off's power by instance. A table that lacks a column, has a line
# that does not parse or does not add up is refused before the design is
# read.
set table_columns {instance cell internal_w switching_w leakage_w total_w}
set table_file $::env(POWER_TABLE)
if {![file exists $table_file]} {
  report_fail "no power table $table_file"
}
set handle [open $table_file]
set header [split [gets $handle] \t]
set missing [lmap column $table_columns {expr {[lsearch -exact $header $column] < 0 ? $column : [continue]}}]
if {[llength $missing] > 0} {
  report_fail "[file tail $table_file]: missing column(s) [join $missing {, }]"
}
set positions [lmap column $table_columns {lsearch -exact $header $column}]
set table [dict create]
set number 1
while {[gets $handle line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != [llength $header]} {
    report_fail "[file tail $table_file]:$number: [llength $fields] fields, [llength $header] expected"
  }
  lassign [lmap position $positions {lindex $fields $position}] name cell internal switching leakage total
  foreach value [list $internal $switching $leakage $total] {
    if {![string is double -strict $value]} {
      report_fail "[file tail $table_file]:$number: a power figure is not a number"
    }
  }
  if {abs($internal + $switching + $leakage - $total) > 1e-6 * abs($total) + 1e-15} {
    report_fail "[file tail $table_file]:$number: internal, switching and leakage do not add up to the total"
  }
  dict set table $name [list $cell $internal $switching $leakage $total]
}
close $handle
if {[dict size $table] == 0} {
  report_fail "[file tail $table_file]: no instances"
}

# SIGN-OFF FIGURE
set report_file $::env(POWER_REPORT)
if {![file exists $report_file]} {
  report_fail "no sign-off report $report_file"
}
set handle [open $report_file]
set report_text [read $handle]
close $handle
if {![regexp {"clock_power_mw": ([0-9.eE+-]+)} $report_text -> signoff_clock_mw]} {
  report_fail "[file tail $report_file] has no clock_power_mw figure"
}

# ACTIVITY
# Transitions per second and duty of every pin and port in the workload,
# from the activity file that sign-off's power run read.
set activity_file $::env(ACTIVITY)
if {![file exists $activity_file]} {
  report_fail "no activity file $activity_file"
}
set activity [dict create]
set handle [open $activity_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
  }
}
close $handle
if {[dict size $activity] == 0} {
  report_fail "[file tail $activity_file] gives no activity"
}

proc pin_activity {pin} {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {![dict exists $::activity $name]} {
    report_fail "no activity for $name in [file tail $::activity_file]"
  }
  return [dict get $::activity $name]
}

# DESIGN AT THE TYPICAL CORNER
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
set spef $::env(SPEF_IN)
if {![file exists $spef]} {
  report_fail "no parasitics file $spef"
}
read_spef $spef
set_cmd_units -time ns -capacitance pF
set scene [sta::cmd_scene]

proc um {value} {
  return [expr {double($value) / [$::block getDefUnits]}]
}

# CLOCK NETWORK BY LEVEL
# Levels follow the tree's own names, as the skew report files them. The
# AXI clock's root chain is kept apart from the balance's delay cells.
proc cell_level {inst parent_level} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $::clock_gate_cells $master] >= 0} { return gate }
  if {[string match *_root* $name]} { return root }
  if {[string match clock_delay* $name]} { return delay }
  if {[string match *_delay* $name]} { return chain }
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
set sink_parent [dict create]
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
      if {[$master isBlock] || ([$master isSequential] && [lsearch -exact $clock_gate_cells [$master getName]] < 0)} {
        dict set sink_parent $iterm $driver
        dict set sink_clock $iterm $port
        continue
      }
      set output [output_iterm $inst]
      if {$output eq ""} continue
      set inst_level [cell_level $inst $driver_level]
      dict set level [$inst getName] $inst_level
      dict set parent [$inst getName] $driver
      dict set clock_of [$inst getName] $port
      lappend pending [list [$output getNet] [$inst getName] $inst_level]
    }
  }
  if {[llength [lsearch -all -exact [dict values $clock_of] $port]] == 0} {
    report_fail "clock $port has no clock tree in $::env(DB_IN)"
  }
}

# POWER OF EACH CELL
# Wire and pin power are the switching of the output net's wire and load
# pin capacitance at the driver's activity. Internal and leakage power
# are sign-off's own.
set levels {root chain trunk branch tap gate mid leaf delay other}
set sums [dict create]
proc add {key field value} {
  dict set ::sums $key $field [expr {([dict exists $::sums $key $field] ? [dict get $::sums $key $field] : 0.0) + $value}]
}

set missing_cells {}
dict for {name cell_level} $level {
  set plain [string map {\\ {}} $name]
  if {![dict exists $table $plain]} {
    lappend missing_cells $plain
    continue
  }
  lassign [dict get $table $plain] cell internal switching leakage total
  set inst [$block findInst $name]
  if {$cell ne [[$inst getMaster] getName]} {
    report_fail "$name is $cell in the power table and [[$inst getMaster] getName] in the database"
  }
  set output [output_iterm $inst]
  set net [$output getNet]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    report_fail "clock net [$net getName] is not routed"
  }
  set sta_net [sta::db_to_sta_net $net]
  set wire_cap [$sta_net wire_capacitance $scene max]
  set pin_cap [$sta_net pin_capacitance $scene max]
  set density [lindex [pin_activity [sta::db_to_sta_pin $output]] 0]
  set energy [expr {0.5 * $supply_voltage * $supply_voltage * $density}]
  foreach key [list "[dict get $clock_of $name] $cell_level" "all $cell_level"] {
    add $key cells 1
    add $key wire_um [um [$wire getLength]]
    add $key wire_w [expr {$energy * $wire_cap}]
    add $key pin_w [expr {$energy * $pin_cap}]
    add $key internal_w $internal
    add $key leakage_w $leakage
    add $key switching_w $switching
    add $key total_w $total
  }
}
if {[llength $missing_cells] > 0} {
  report_fail "[llength $missing_cells] clock cell(s) are not in the power table, such as [lindex $missing_cells 0]"
}

# DELAY CELLS BY PLACE
# Each delay cell by the level in front of which it stands, through a chain
# of delay cells, and whether a clock gate lies above it.
set children [dict create]
dict for {name up} $parent {
  dict lappend children $up $name
}
dict for {iterm driver} $sink_parent {
  dict lappend children $driver $iterm
}
proc delay_place {name} {
  foreach child [dict get $::children $name] {
    if {[dict exists $::level $child]} {
      if {[dict get $::level $child] eq "delay"} {
        return [delay_place $child]
      }
      return [dict get $::level $child]
    }
    return [expr {[string match GATE_N [[$child getMTerm] getName]] ? "latch" : "register"}]
  }
  return none
}
dict for {name cell_level} $level {
  if {$cell_level ne "delay"} continue
  set gated free
  set cell [dict get $parent $name]
  while {[dict exists $level $cell]} {
    if {[dict get $level $cell] eq "gate"} {
      set gated gated
    }
    set cell [dict get $parent $cell]
  }
  set key "[dict get $clock_of $name] delay [delay_place $name] $gated"
  add $key cells 1
  add $key total_w [lindex [dict get $table [string map {\\ {}} $name]] 4]
}

# REGISTER CLOCK PINS
# The internal power of each register and latch with only its clock pin
# switching, at the workload's clock activity: every other pin of the
# instance is set still. SRAM clock pins are left out, since the macros'
# power is only their model's estimate.
set sink_levels [dict create]
dict for {iterm driver} $sink_parent {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set above {}
  set cell $driver
  while {[dict exists $level $cell]} {
    lappend above [dict get $level $cell]
    set cell [dict get $parent $cell]
  }
  dict set sink_levels $iterm [lsort -unique $above]
}
set register_count 0
dict for {iterm above} $sink_levels {
  set inst [$iterm getInst]
  set sta_inst [sta::db_to_sta_inst $inst]
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    lassign [pin_activity $pin] density duty
    if {[sta::sta_to_db_pin $pin] ne $iterm} {
      set density 0.0
    }
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
}
dict for {iterm above} $sink_levels {
  set inst [$iterm getInst]
  set internal [lindex [sta::instance_power [sta::db_to_sta_inst $inst] $scene] 0]
  set clock [dict get $sink_clock $iterm]
  add "$clock registers" count 1
  add "$clock registers" clock_pin_w $internal
  add "$clock registers" internal_w [lindex [dict get $table [string map {\\ {}} [$inst getName]]] 1]
  foreach cell_level $above {
    foreach key [list "$clock $cell_level" "all $cell_level"] {
      add $key registers 1
      add $key register_w $internal
    }
  }
  incr register_count
}
if {$register_count == 0} {
  report_fail "no register or latch hangs on the clock networks"
}

# CHECKS
# The wire and pin power must match sign-off's switching of the same
# cells, and the cells' power its clock network figure.
proc level_sum {field} {
  set total 0.0
  foreach cell_level $::levels {
    if {[dict exists $::sums "all $cell_level" $field]} {
      set total [expr {$total + [dict get $::sums "all $cell_level" $field]}]
    }
  }
  return $total
}
set computed_switching [expr {[level_sum wire_w] + [level_sum pin_w]}]
set signoff_switching [level_sum switching_w]
set network_total [level_sum total_w]
set switching_error [expr {($computed_switching - $signoff_switching) / $signoff_switching}]
set total_error [expr {(1e3 * $network_total - $signoff_clock_mw) / $signoff_clock_mw}]

# REPORT
proc mw {key field} {
  return [expr {[dict exists $::sums $key $field] ? 1e3 * [dict get $::sums $key $field] : 0.0}]
}
proc count {key field} {
  return [expr {[dict exists $::sums $key $field] ? int([dict get $::sums $key $field]) : 0}]
}
set report [open $::env(REPORT_OUT) w]
set figures [open $::env(FIGURES_OUT) w]
puts $report "clock power by level: [file tail $::env(DB_IN)] at $corner, $supply_voltage V, parasitics [file tail $spef]"
puts $report "power table [file tail $table_file], activity [file tail $activity_file]"
puts $report "(mW at the workload; wire and pin from capacitance and activity, internal and leakage from the table)"
foreach key_clock [concat $clock_ports all] {
  puts $report ""
  puts $report [format "%-12s %-7s %6s %9s %8s %8s %8s %8s %8s %8s %7s %9s" clock level cells "wire um" wire pin internal leakage total signoff registers "clock pin"]
  foreach cell_level $levels {
    set key "$key_clock $cell_level"
    if {![dict exists $sums $key cells]} continue
    set total [expr {[mw $key wire_w] + [mw $key pin_w] + [mw $key internal_w] + [mw $key leakage_w]}]
    puts $report [format "%-12s %-7s %6d %9.0f %8.3f %8.3f %8.3f %8.4f %8.3f %8.3f %7d %9.3f" $key_clock $cell_level \
      [count $key cells] [dict get $sums $key wire_um] [mw $key wire_w] [mw $key pin_w] [mw $key internal_w] \
      [mw $key leakage_w] $total [mw $key total_w] [count $key registers] [mw $key register_w]]
    foreach field {wire_w pin_w internal_w total_w} {
      puts $figures [format "%s_%s_%s_mw %.4f" $key_clock $cell_level [string range $field 0 end-2] [mw $key $field]]
    }
    puts $figures [format "%s_%s_cells %d" $key_clock $cell_level [count $key cells]]
    puts $figures [format "%s_%s_wire_um %.0f" $key_clock $cell_level [dict get $sums $key wire_um]]
    puts $figures [format "%s_%s_register_clock_pin_mw %.4f" $key_clock $cell_level [mw $key register_w]]
  }
}
puts $report ""
puts $report "delay cells by the level they stand in front of"
foreach key [lsort [dict keys $sums "* delay * *"]] {
  lassign $key key_clock - place gated
  puts $report [format "%-12s %-8s %-6s %5d cells %8.3f mW" $key_clock $place $gated [count $key cells] [mw $key total_w]]
  puts $figures [format "%s_delay_%s_%s_cells %d" $key_clock $place $gated [count $key cells]]
  puts $figures [format "%s_delay_%s_%s_mw %.4f" $key_clock $place $gated [mw $key total_w]]
}

puts $report ""
puts $report "registers and latches: clock-pin internal power with every other pin still, against their whole internal power"
foreach port $clock_ports {
  set key "$port registers"
  puts $report [format "%-12s %6d registers, clock pins %.3f mW, internal in the table %.3f mW" $port \
    [count $key count] [mw $key clock_pin_w] [mw $key internal_w]]
  puts $figures [format "%s_register_clock_pin_mw %.4f" $port [mw $key clock_pin_w]]
}
puts $report ""
puts $report [format "switching: wire and pin %.3f mW, sign-off %.3f mW, %+.2f%%" \
  [expr {1e3 * $computed_switching}] [expr {1e3 * $signoff_switching}] [expr {100.0 * $switching_error}]]
puts $report [format "clock network: cells of the table %.3f mW, sign-off's clock_power_mw %.3f mW, %+.3f%%" \
  [expr {1e3 * $network_total}] $signoff_clock_mw [expr {100.0 * $total_error}]]
puts $figures [format "switching_error %.5f" $switching_error]
puts $figures [format "clock_network_mw %.4f" [expr {1e3 * $network_total}]]
close $report
close $figures

# A report that fails a check keeps its lines and leaves no figures.
if {abs($switching_error) > $match_tolerance} {
  file delete $::env(FIGURES_OUT)
  report_fail [format "wire and pin power is %+.2f%% off sign-off's switching, more than %.0f%%" \
    [expr {100.0 * $switching_error}] [expr {100.0 * $match_tolerance}]]
}
if {abs($total_error) > $match_tolerance} {
  file delete $::env(FIGURES_OUT)
  report_fail [format "the clock cells give %.3f mW against sign-off's %.3f mW" [expr {1e3 * $network_total}] $signoff_clock_mw]
}
