# ============================================================================
# eco_fix.tcl
# Last driver and clock-leaf repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]

set start [clock seconds]
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set ::clock_tree_built 1
open_stage $::env(INPUT_DB)

set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}

set_max_capacitance 0.27 [current_design]
set_max_transition  2.25 [current_design]

proc report_slack {label} {
  puts [format "%-8s setup %7.3f ns  hold %7.3f ns  tns %8.3f ns" $label \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
}
report_slack before

# ----------------------------------------------------------------------------
# Helpers shared with eco.tcl
# ----------------------------------------------------------------------------
set upsized {
  sg13g2_buf_1 sg13g2_buf_4  sg13g2_buf_2 sg13g2_buf_4  sg13g2_buf_4 sg13g2_buf_8
  sg13g2_inv_1 sg13g2_inv_4  sg13g2_inv_2 sg13g2_inv_4  sg13g2_inv_4 sg13g2_inv_8
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
}
set drive_cell sg13g2_buf_8

proc net_pins {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

proc inst_places {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $result
}

proc touched_nets {pins_before places_before} {
  set block   [ord::get_db_block]
  set touched {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict for {name place} [inst_places] {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict keys $touched
}

proc limit_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -corner slow
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set slash [string last / $name]
    set inst  [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$slash < 0 || $inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] [$net getName]
    }
  }
  return $drivers
}

proc driver_point {inst net} {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    return [list [um [$box xMax]] [um [$box yMin]]]
  }
  set pin [[[ord::get_db_block] findNet $net] getFirstOutput]
  set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  set y [[$pin getBBox] yMin]
  if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
    set y [expr {[$box yMin] - [dbu 5.0]}]
  } else {
    set y [expr {[$box yMax] + [dbu 5.0]}]
  }
  list [um $x] [um $y]
}

proc strengthen_drivers {drivers} {
  set count 0
  dict for {name net} $drivers {
    set inst   [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $::upsized $master]} {
      replace_cell $name [dict get $::upsized $master]
    } else {
      insert_buffer -net $net -buffer_cell $::drive_cell -location [driver_point $inst $net] \
        -buffer_name ecodrive_ -net_name ecodrive_net_
    }
    incr count
  }
  return $count
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# The ECO rounds move a leaf buffer halfway back to its driver each time its
# input slew is high, which after three rounds left some leaf buffers 400 um
# from their registers and 280 ps of clock-pin slew at the typical corner. A
# leaf buffer whose registers see more than 0.18 ns at the slow corner goes
# back to within 60 um of their centroid, on the line towards its driver.
set sink_slew  0.18
set sink_reach 60.0

proc leaf_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc slow_leaf {inst} {
  foreach iterm [leaf_sinks $inst] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] > $::sink_slew} {
      return 1
    }
  }
  return 0
}

proc place_leaf {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set sinks [leaf_sinks $inst]
  foreach iterm $sinks {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  set reach  [dbu $::sink_reach]
  if {$length > $reach} {
    set x [expr {$x + ($driver_x - $x) * $reach / $length}]
    set y [expr {$y + ($driver_y - $y) * $reach / $length}]
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
}

set slow_leaves {}
foreach inst [$block getInsts] {
  if {[string match clkleaf_* [$inst getName]] && [slow_leaf $inst]} {
    lappend slow_leaves $inst
  }
}
puts "leaf buffers with slow registers: [llength $slow_leaves]"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set weak [limit_drivers]
puts "drivers over the limits: [dict size $weak]"

set touched {}
if {[llength $slow_leaves] || [dict size $weak]} {
  set pins_before   [net_pins]
  set places_before [inst_places]

  remove_fillers
  routing_setup
  global_route -start_incremental

  foreach inst $slow_leaves {
    place_leaf $inst
  }
  puts "drivers strengthened: [strengthen_drivers $weak]"
  detailed_placement
  check_placement

  set touched [touched_nets $pins_before $places_before]
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets rerouted: [llength $touched]"
  global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt

  set route_args [list -output_drc $report_dir/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_args
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_args
  }
  check_antennas -report_file $report_dir/${stage}_antennas.rpt
  if {![design_is_routed]} {
    error "nets are left unrouted after the ECO route"
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement
}
global_connect

report_slack after
write_report ${stage}_clocks.rpt [clock_report "Clock tree after the last repair, route parasitics"]
write_db $::env(OUTPUT_DB)
puts "$stage stage took [stage_seconds $start] s"
