# ============================================================================
# eco_setup.tcl
# Setup and hold repair after the clock-leaf pass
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
# Repair
# ----------------------------------------------------------------------------
# The clock-leaf pass moved arrivals and runs no timing repair, so this
# round repairs setup and hold on its extraction, then mends any driver that
# the repair left over the limits
set setup_margin 0.05
set hold_margin  0.03

set touched {}
if {[worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin ||
    [dict size [limit_drivers]]} {
  set pins_before   [net_pins]
  set places_before [inst_places]

  remove_fillers
  routing_setup
  global_route -start_incremental

  repair_timing -setup -setup_margin $setup_margin -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  puts "drivers strengthened: [strengthen_drivers [limit_drivers]]"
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
write_report ${stage}_clocks.rpt [clock_report "Clock tree after the setup round, route parasitics"]
write_db $::env(OUTPUT_DB)
puts "$stage stage took [stage_seconds $start] s"
