# ============================================================================
# eco.tcl
# Timing repair on the routed database with extracted parasitics
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]

set start [clock seconds]
set ::clock_tree_built 1
open_stage $out_dir/6_route.odb

set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

# Sign-off extracts again with capacitance scaled to the kit's corners, so
# the ECO keeps a little margin on both checks
set setup_margin 0.05
set hold_margin  0.03

proc report_slack {label} {
  puts [format "%-8s setup %7.3f ns  hold %7.3f ns  tns %8.3f ns" $label \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
}
report_slack before

# ----------------------------------------------------------------------------
# Snapshot of connectivity and placement
# ----------------------------------------------------------------------------
# The nets whose pins change or move lose their wires, so that the router
# takes them afresh. Every other net keeps its routing.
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

# ----------------------------------------------------------------------------
# Schedule after routing
# ----------------------------------------------------------------------------
# Routing moves the arrival of the early SRAM clock pins. A pin that ends up
# earlier than its target gets delay cells on its own leaf net, a late
# offset, one cell at a time. A late pin stays as it is and shows in the
# clock report.
set schedule_tol 0.10
set delay_cells  {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

set means {}
dict for {clock pins} [register_arrivals slow] {
  dict set means $clock [mean [dict values $pins]]
}

proc schedule_error {pin offset} {
  expr {[pin_arrival $pin slow] - [dict get $::means [clock_of_pin $pin]] - $offset}
}

set early_pins {}
foreach row [read_schedule] {
  lassign $row pattern offset reason
  if {$offset >= 0.0} {
    continue
  }
  foreach pin [schedule_pins $pattern] {
    if {[schedule_error $pin $offset] < -$schedule_tol} {
      lappend early_pins [list $pin $offset]
    }
  }
}
puts "scheduled pins early by more than $schedule_tol ns: [llength $early_pins]"

proc delay_early_pin {pin offset} {
  set iterm [sta::sta_to_db_pin $pin]
  set box   [[$iterm getInst] getBBox]
  lassign [list [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] \
    [[$iterm getBBox] yMin]] x y
  # Just off the macro edge that holds the pin
  if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
    set y [expr {[$box yMin] - [dbu 5.0]}]
  } else {
    set y [expr {[$box yMax] + [dbu 5.0]}]
  }
  set error [schedule_error $pin $offset]
  while {$error < -$::schedule_tol} {
    insert_buffer -load_pins [list $pin] -buffer_cell [lindex $::delay_cells 0] \
      -location [list [um $x] [um $y]] -buffer_name clkskew_ -net_name clkskew_net_
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set best_error 1e9
    foreach cell $::delay_cells {
      replace_cell [$buffer getName] $cell
      set trial [schedule_error $pin $offset]
      if {abs($trial) < abs($best_error)} {
        set best_error $trial
        set best_cell  $cell
      }
    }
    replace_cell [$buffer getName] $best_cell
    if {$best_error <= $error + 0.01} {
      break
    }
    set error $best_error
  }
  puts [format "%-40s %6.3f ns from its target" [get_full_name $pin] $error]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set touched {}
if {[worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin || [llength $early_pins]} {
  set pins_before   [net_pins]
  set places_before [inst_places]

  remove_fillers
  routing_setup
  global_route -start_incremental

  foreach entry $early_pins {
    delay_early_pin {*}$entry
  }

  # Routed wires leave some small drivers with a load they cannot switch in
  # time, which setup repair alone does not mend
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -verbose
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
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

  global_route -end_incremental -congestion_report_file $report_dir/7_congestion.rpt
} else {
  puts "no setup or hold violation to repair"
}

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------
if {[llength $touched]} {
  set route_args [list -output_drc $report_dir/7_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_args

  # Rerouted long nets can break the antenna rule again
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_args
  }
  check_antennas -report_file $report_dir/7_antennas.rpt
  if {![design_is_routed]} {
    error "nets are left unrouted after the ECO route"
  }
}
if {[info exists pins_before]} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement
}
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Wires of the changed nets are new, so the slack below mixes extracted and
# estimated parasitics. The extraction after the ECO gives the real figure.
report_slack after
write_report 7_eco_clocks.rpt [clock_report "Clock tree after the ECO, route parasitics"]

write_db $out_dir/7_eco.odb
puts "eco stage took [stage_seconds $start] s"
