source [file join [file dirname [file normalize [info script]]] .. flow block.tcl]

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

foreach name {TECH_DIR DB_IN VIEW_CORNER SPEF SDC PORTS RESET_PORTS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(VIEW_CORNER)
source $::env(TECH_DIR)/kit.tcl
if {![info exists lib_$corner]} {
  fail "no library for corner $corner"
}
set_thread_count $thread_count

# LIBRARIES AND DESIGN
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
read_sdc $::env(SDC)

# PORTS
# Each compared port is timed from a delay of 0 at its own clock pin and
# with no external load, which are the first points of the model's tables.
set ports {}
foreach item $::env(PORTS) {
  lassign [split $item :] name clock
  set port [get_ports -quiet $name]
  if {[llength $port] != 1 || [llength [get_clocks -quiet $clock]] != 1} {
    fail "no port $name or no clock $clock"
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    unset_input_delay -clock $clock $port
    set_input_delay 0 -clock $clock $port
  } elseif {$direction eq "output"} {
    unset_output_delay -clock $clock $port
    set_output_delay 0 -clock $clock $port
    set_load 0 $port
  } else {
    fail "port $name is $direction"
  }
  lappend ports [list $name $clock $direction]
}

# RESET PORTS
# An asynchronous reset has a bound on its delay and no hold check in the
# SDC. The model writer cannot express the bound, so a model gives the
# synchronisers' plain setup and recovery against the clock pin, with no
# hold arc. The block is timed the same way here: the bound is taken off
# the setup side, and the reset is launched by one clock at a time and
# held to the registers of that clock.
set reset_ports {}
foreach item $::env(RESET_PORTS) {
  lassign [split $item :] name clock
  set port [get_ports -quiet $name]
  if {[llength $port] != 1 || [llength [get_clocks -quiet $clock]] != 1} {
    fail "no reset port $name or no clock $clock"
  }
  if {[get_property $port direction] ne "input"} {
    fail "reset port $name is not an input"
  }
  lappend reset_ports [list $name $clock]
}
if {[llength $reset_ports] > 0} {
  unset_path_exceptions -setup -from [get_ports [lsort -unique [lmap item $reset_ports {lindex $item 0}]]]
}

# A load set after the parasitics is timed wrongly until they are read again.
read_spef $::env(SPEF)

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Worst path of one port, over every path group it reaches
proc worst_path {name direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $side [get_ports $name] -path_delay $delay -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    fail "no $delay path [string map {-from from -to to} $side] $name"
  }
  return $worst
}

# CHECKS
# Each figure is given as the model gives it. For an input, setup is how
# long before the clock edge at the clock pin the data must arrive, and
# hold how long after it the data must stay. For an output, max and min
# are the latest and earliest change after the clock edge, less the
# uncertainty where it applies.
set rows {}
proc measure {condition} {
  foreach port $::ports {
    lassign $port name clock direction
    foreach delay {max min} {
      set path [worst_path $name $direction $delay]
      set slack [get_property $path slack]
      set capture [ns [$path target_clk_time]]
      set latency ""
      set other ""
      if {$direction eq "input"} {
        set launch [get_property [lindex [get_property $path points] 0] arrival]
        set latency [format %.4f [ns [$path target_clk_delay]]]
        set other [get_full_name [get_property $path endpoint]]
        if {$delay eq "max"} {
          set check setup
          set value [expr {$capture - $launch - $slack}]
        } else {
          set check hold
          set value [expr {$launch - $capture - $slack}]
        }
      } else {
        set launched_by [get_name [get_property $path startpoint_clock]]
        if {$launched_by ne $clock} {
          fail "$name is launched by $launched_by, not $clock"
        }
        set other [get_full_name [get_property $path startpoint]]
        if {$delay eq "max"} {
          set check max
          set value [expr {[get_property [get_clocks $clock] period] - $slack}]
        } else {
          set check min
          set value $slack
        }
      }
      lappend ::rows [join [list $::corner $condition $name $direction $clock $check [format %.4f $value] $latency $other] \t]
    }
  }
}

# Each reset port is launched by one clock at a time. Its setup figure is
# taken as for any input, from the worst path to that clock's registers.
# Its hold figure must be absent: a hold path that is timed is an error.
proc measure_resets {condition} {
  foreach item $::reset_ports {
    lassign $item name clock
    set port [get_ports $name]
    foreach other [all_clocks] {
      unset_input_delay -clock $other $port
    }
    set_input_delay 0 -clock $clock $port
    set worst ""
    foreach path [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max -group_path_count 1] {
      if {[get_name [get_property $path startpoint_clock]] ne $clock} continue
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      fail "no max path from $name launched by $clock to its registers"
    }
    set slack [get_property $worst slack]
    if {$slack > 1e6} {
      fail "the max path from $name to $clock is not constrained"
    }
    set capture [ns [$worst target_clk_time]]
    set launch [get_property [lindex [get_property $worst points] 0] arrival]
    set value [expr {$capture - $launch - $slack}]
    lappend ::rows [join [list $::corner $condition $name input $clock setup [format %.4f $value] \
      [format %.4f [ns [$worst target_clk_delay]]] [get_full_name [get_property $worst endpoint]]] \t]
    set timed 0
    foreach path [find_timing_paths -from $port -to [get_clocks $clock] -path_delay min -group_path_count 1] {
      if {[get_property $path slack] < 1e6} {
        incr timed
      }
    }
    if {$timed > 0} {
      fail "$name has a timed hold path to $clock"
    }
    lappend ::rows [join [list $::corner $condition $name input $clock hold none "" ""] \t]
  }
}

measure signoff
measure_resets signoff

set_clock_uncertainty 0 [all_clocks]
measure derated
measure_resets derated

unset_timing_derate
measure bare
measure_resets bare

# REPORT
set channel [open $::env(OUT) w]
puts $channel [join {corner condition port direction clock check value_ns latency_ns other_end} \t]
puts $channel [join $rows \n]
close $channel
puts "wrote [llength $rows] figures to $::env(OUT)"
