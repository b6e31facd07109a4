# ============================================================================
# schedule.tcl
# Late scheduled clock pins hastened on the routed tree
# ============================================================================
# Routing can leave a scheduled SRAM clock pin later than its target with no
# delay cell of its own to take out, which the closing rounds cannot mend:
# its tap hangs on a tree net whose routed wire is slower than the tree
# stage's estimate. The tap then moves up the tree, one level at a time, to
# the net that feeds its driver, while that net has room under the fanout
# limit and the pin comes nearer its target. A loop register scheduled at
# the mean that arrives late under a group or leaf buffer of its own gets a
# larger one, or loses it to the net above when a larger one is no faster.
# Only the touched nets are routed again, and the closing rounds that
# follow judge the result on a fresh extraction.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set start [clock seconds]
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set ::clock_tree_built 1
open_stage $::env(INPUT_DB)

foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}

set fanout_limit 8
set group_sizes  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

report_slack before

# ----------------------------------------------------------------------------
# Tap of a late pin
# ----------------------------------------------------------------------------
# The tree buffer that drives the tap's input, when the net above it can
# take one more load
proc tap_raise_net {tap} {
  set input [$tap findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  set node [[[$input getNet] getFirstOutput] getInst]
  if {![string match clkbuf_* [$node getName]]} {
    return ""
  }
  set upper [[$node findITerm A] getNet]
  if {$upper eq "NULL" || [llength [$upper getITerms]] - 1 >= $::fanout_limit} {
    return ""
  }
  return $upper
}

proc raise_tap {pin offset} {
  set tap   [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  set error [schedule_error $pin $offset]
  set moves 0
  while {$error > $::schedule_tol && [string match clktap_* [$tap getName]]} {
    set upper [tap_raise_net $tap]
    if {$upper eq ""} {
      break
    }
    set input [$tap findITerm A]
    set below [$input getNet]
    $input disconnect
    $input connect $upper
    set trial [schedule_error $pin $offset]
    if {abs($trial) >= abs($error)} {
      $input disconnect
      $input connect $below
      break
    }
    set error $trial
    incr moves
  }
  puts [format "%-40s %6.3f ns from its target, tap %s raised %d levels" [get_full_name $pin] $error \
    [$tap getName] $moves]
}

# ----------------------------------------------------------------------------
# Driver of a late loop register
# ----------------------------------------------------------------------------
# {error earliest}: the register's arrival after the mean, and the earliest
# arrival after the mean below the buffer
proc register_timing {pin sinks mean} {
  set earliest 1e9
  foreach iterm $sinks {
    set sink [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set earliest [expr {min($earliest, [pin_arrival $sink slow] - $mean)}]
  }
  list [expr {[pin_arrival $pin slow] - $mean}] $earliest
}

# The next larger buffer is kept while the register comes nearer the mean
# and no register below the buffer then arrives before its early floor. A
# larger buffer loads the net above more, so when none is faster the
# registers move to that net, if it has room and the same rules hold.
proc speed_loop_register {pin} {
  set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  set name   [$driver getName]
  if {![string match clkgroup_* $name] && ![string match clkleaf_* $name]} {
    return
  }
  set mean  [dict get $::means [clock_of_pin $pin]]
  set sinks [leaf_sinks $driver]
  set error [lindex [register_timing $pin $sinks $mean] 0]
  set index [lsearch $::group_sizes [[$driver getMaster] getName]]
  while {$error > $::schedule_tol && $index >= 0 && $index < [llength $::group_sizes] - 1} {
    set master [[$driver getMaster] getName]
    incr index
    replace_cell $name [lindex $::group_sizes $index]
    lassign [register_timing $pin $sinks $mean] trial earliest
    if {$trial >= $error || $earliest < -$::early_window} {
      replace_cell $name $master
      break
    }
    set error $trial
  }

  set input  [[$driver findITerm A] getNet]
  set output [[$driver findITerm X] getNet]
  set loads  [expr {[llength [$input getITerms]] - 2 + [llength $sinks]}]
  if {$error > $::schedule_tol && $loads <= $::fanout_limit} {
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $input
    }
    lassign [register_timing $pin $sinks $mean] trial earliest
    if {$trial >= $error || $earliest < -$::early_window} {
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $output
      }
    } else {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output
      puts [format "%-40s %6.3f ns after the mean, driver %s bypassed" [get_full_name $pin] $trial $name]
      return
    }
  }
  puts [format "%-40s %6.3f ns after the mean, driver %s %s" [get_full_name $pin] $error $name \
    [[$driver getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------------
clock_means
set late_pins {}
set late_registers {}
foreach row [read_schedule] {
  lassign $row pattern offset reason
  foreach pin [schedule_pins $pattern] {
    if {$offset < 0.0 && [schedule_error $pin $offset] > $::schedule_tol && [late_pin_cell $pin] eq ""} {
      lappend late_pins [list $pin $offset]
    } elseif {$offset == 0.0 && [schedule_error $pin $offset] > $::schedule_tol} {
      lappend late_registers $pin
    }
  }
}
puts "late pins without a delay cell: [llength $late_pins]"
puts "late loop registers:            [llength $late_registers]"

# Tree buffers far from their loads
# A tree buffer that stands far from the loads of its output net leaves the
# whole wire behind it, and can take its registers past the insertion
# target with no balance cell above them for the closing rounds to take
# out. Each such buffer above a register past the target moves halfway
# towards the centroid of its loads, so that the wire is split in two.
set node_reach 150.0

proc load_distance {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  lassign [$inst getLocation] x y
  set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  list [expr {(abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])) / [dbu 1.0]}] $centre
}

set far_nodes {}
dict for {clock pins} [register_arrivals slow] {
  dict for {name time} $pins {
    if {$time <= $::insertion_target} {
      continue
    }
    set inst [[[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput] getInst]
    while {[string match clkbuf_* [$inst getName]]} {
      if {[lindex [load_distance $inst] 0] > $node_reach} {
        dict set far_nodes [$inst getName] 1
      }
      set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    }
  }
}
puts "tree buffers far from their loads above late registers: [dict size $far_nodes]"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set rerouted 0
if {[llength $late_pins] || [llength $late_registers] || [dict size $far_nodes]} {
  begin_edit
  foreach name [dict keys $far_nodes] {
    set inst [[ord::get_db_block] findInst $name]
    lassign [load_distance $inst] distance centre
    lassign [$inst getLocation] x y
    $inst setLocation [expr {int(($x + [lindex $centre 0]) / 2)}] [expr {int(($y + [lindex $centre 1]) / 2)}]
    puts [format "%-40s %6.1f um from its loads, moved halfway" $name $distance]
  }
  foreach entry $late_pins {
    raise_tap {*}$entry
  }

  # The raised taps moved the loads of the nets that the registers share
  clock_means
  foreach pin $late_registers {
    speed_loop_register $pin
  }
  set rerouted [end_edit $stage]
}
global_connect
puts "nets rerouted by the schedule stage: $rerouted"

report_slack after
write_db $::env(OUTPUT_DB)
puts "$stage stage took [stage_seconds $start] s"
