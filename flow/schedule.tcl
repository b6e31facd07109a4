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
# Leaves among the latest
# ----------------------------------------------------------------------------
# A spare flop may hang only on a leaf that arrives at least 50 ps before
# the latest register of its clock at the slow corner, and a register is
# within the spare reach only if a module lies within 150 um of it and that
# module's flop within 150 um of such a leaf of the register's own root
# (specification, sections 12.2 and 12.3). A register whose root has no
# such leaf within the reach of it is stranded: its leaves lie among the
# latest, as a small root that holds the latest arrival does whole. The
# balance cell nearest above each leaf of that root within the reach is
# eased to the next faster cell of the set, while no register below it
# then arrives earlier than the closing rounds' early floor, and the
# arrivals are taken again, since the latest register moves. Arrivals here
# are midway between early and late, so the 50 ps of the late arrival are
# 48 ps here, and the guard leaves 30 ps for the later rounds.
set spare_reach    150.0
set spare_margin   0.048
set spare_guard    0.03
set spare_passes   4

proc stranded_root {net} {
  for {set seen 0} {$seen < 64} {incr seen} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9]|dlyb)_} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return ""
}

proc stranded_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaves that the spare plan can use, as the plan reads them: fewer than
# eight loads, no tap, no macro and no scheduled register below
proc spare_leaf_ok {net scheduled} {
  set driver [[$net getFirstOutput] getInst]
  if {[string match clktap_* [$driver getName]] || [string match clkskew_* [$driver getName]]} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
    if {[dict exists $scheduled [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]} {
      return 0
    }
  }
  expr {$loads < $::fanout_limit}
}

# {cells count}: the balance cells to ease, each with its clock, and the
# number of stranded registers
proc stranded_cells {scheduled} {
  set block [ord::get_db_block]
  set reach [dbu $::spare_reach]
  set cells {}
  set stranded 0
  dict for {clock pins} [register_arrivals slow] {
    set latest    [tcl::mathfunc::max {*}[dict values $pins]]
    set threshold [expr {$latest - $::spare_margin - $::spare_guard}]
    # Leaves of each root with their points and latest arrival
    set leaves {}
    set registers {}
    dict for {name time} $pins {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set key [$net getName]
      if {![dict exists $leaves $key]} {
        dict set leaves $key [dict create root [stranded_root $net] time $time \
          points [list [stranded_center [$net getFirstOutput]]] ok [spare_leaf_ok $net $scheduled]]
      }
      dict set leaves $key time [expr {max([dict get $leaves $key time], $time)}]
      dict set leaves $key points [concat [dict get $leaves $key points] [list [stranded_center $iterm]]]
      lappend registers [list [dict get $leaves $key root] [stranded_center $iterm]]
    }
    set by_root {}
    dict for {key leaf} $leaves {
      dict lappend by_root [dict get $leaf root] $key
    }
    foreach entry $registers {
      lassign $entry root point
      lassign $point x y
      set near {}
      set served 0
      foreach key [dict get $by_root $root] {
        set within 0
        foreach leaf_point [dict get $leaves $key points] {
          if {abs([lindex $leaf_point 0] - $x) + abs([lindex $leaf_point 1] - $y) <= $reach} {
            set within 1
            break
          }
        }
        if {!$within || ![dict get $leaves $key ok]} {
          continue
        }
        if {[dict get $leaves $key time] <= $threshold} {
          set served 1
          break
        }
        lappend near $key
      }
      if {$served} {
        continue
      }
      incr stranded
      foreach key $near {
        # The balance cell nearest above the leaf
        set net [$block findNet $key]
        for {set seen 0} {$seen < 64} {incr seen} {
          set inst [[$net getFirstOutput] getInst]
          if {[string match clkbal_* [$inst getName]]} {
            dict set cells [$inst getName] $clock
            break
          }
          if {![passes_clock $inst] || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            break
          }
          set net [[$inst findITerm A] getNet]
        }
      }
    }
    puts [format "%-8s latest %.3f ns, leaves after %.3f ns are among the latest" $clock $latest $threshold]
  }
  list $cells $stranded
}

# One step faster, kept when no register below then arrives before the
# early floor of the closing rounds and no loop register hangs below
proc ease_stranded {name clock scheduled} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  set index [lsearch $::balance_cells $master]
  if {$index <= 0} {
    puts [format "%-22s %-22s kept, the fastest of the set" $name $master]
    return 0
  }
  set below [registers_below $inst]
  foreach pin $below {
    if {[dict exists $scheduled $pin]} {
      puts [format "%-22s %-22s kept, a scheduled register hangs below" $name $master]
      return 0
    }
  }
  set pins [dict get [register_arrivals slow] $clock]
  set values  [dict values $pins]
  set latest  [tcl::mathfunc::max {*}$values]
  set floor   [expr {max($latest - $::early_spread + $::early_aim, [mean $values] - $::early_window)}]
  replace_cell $name [lindex $::balance_cells [expr {$index - 1}]]
  set earliest 1e9
  foreach pin $below {
    set earliest [expr {min($earliest, [pin_arrival [lindex [dict get $::register_limit $pin] 1] slow])}]
  }
  if {$earliest < $floor} {
    replace_cell $name $master
    puts [format "%-22s %-22s kept, %d registers would arrive at %.3f ns, before the floor %.3f ns" \
      $name $master [llength $below] $earliest $floor]
    return 0
  }
  puts [format "%-22s %-22s eased to %s, %d registers, earliest %.3f ns" $name $master \
    [lindex $::balance_cells [expr {$index - 1}]] [llength $below] $earliest]
  return 1
}

# registers_below finds the registers through ::register_limit
late_balance_cells
set scheduled_registers [loop_registers]
lassign [stranded_cells $scheduled_registers] stranded_balance stranded_count
puts "registers whose leaves lie among the latest: $stranded_count, balance cells above them: [dict size $stranded_balance]"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set rerouted 0
if {[llength $late_pins] || [llength $late_registers] || [dict size $far_nodes] || [dict size $stranded_balance]} {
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

  # Leaves among the latest, again after each pass
  for {set pass 1} {$pass <= $spare_passes && [dict size $stranded_balance]} {incr pass} {
    set eased 0
    dict for {name clock} $stranded_balance {
      incr eased [ease_stranded $name $clock $scheduled_registers]
    }
    lassign [stranded_cells $scheduled_registers] stranded_balance stranded_count
    puts "pass $pass: $eased balance cells eased, registers among the latest: $stranded_count"
    if {!$eased} {
      break
    }
  }
  set rerouted [end_edit $stage]
}
global_connect
puts "nets rerouted by the schedule stage: $rerouted"

report_slack after
write_db $::env(OUTPUT_DB)
puts "$stage stage took [stage_seconds $start] s"
