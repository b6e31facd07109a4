# ============================================================================
# close.tcl
# One closing round on a fresh extraction, in one mode
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set start [clock seconds]
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set mode  $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
open_stage $::env(INPUT_DB)

set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}

# The port budgets take their reference pins (at_mean_arrival) when the SDC
# is read, so it is read again on the extraction, as sign-off reads it
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set setup_margin 0.03
set hold_margin  0.03

report_slack before

# ----------------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------------
# The limits are the cells' own, as sign-off reads them. In shift mode only
# hold is repaired, since the functional rounds own every other change.
# The clock tree is balanced again on each extraction, since the wires of
# the balance cells that a round adds are only estimated until the next.
if {$mode eq "func"} {
  set weak        [limit_drivers]
  set slow_leaves [slow_leaf_buffers]
  set late_cells  [late_balance_cells]
  set early       [early_registers]
  clock_means
  set early_pins  [schedule_misses early]
  set late_pins   [schedule_misses late]
  set setup_miss  [expr {[worst_slack -max] < 0.0}]
} else {
  set weak        {}
  set slow_leaves {}
  set late_cells  {}
  set early       {}
  set early_pins  {}
  set late_pins   {}
  set setup_miss  0
}
set hold_miss [expr {[worst_slack -min] < 0.0}]

puts "drivers over the limits:          [dict size $weak]"
puts "leaf buffers with slow registers: [llength $slow_leaves]"
puts "balance cells above late registers: [llength $late_cells]"
puts "clock nets with early registers:  [dict size $early]"
puts "scheduled pins early or late:     [llength $early_pins] and [llength $late_pins]"
puts "setup missed:                     $setup_miss"
puts "hold missed:                      $hold_miss"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set rerouted 0
if {[dict size $weak] || [llength $slow_leaves] || [llength $late_cells] || [dict size $early] ||
    [llength $early_pins] || [llength $late_pins] || $setup_miss || $hold_miss} {
  begin_edit

  foreach inst $slow_leaves {
    place_leaf $inst
  }
  foreach entry $late_cells {
    speed_up_balance $entry
  }
  dict for {net group} $early {
    delay_early_group $net $group
  }

  # Early registers move the mean that the macro pins are scheduled from
  clock_means
  foreach entry $early_pins {
    delay_early_pin {*}$entry
  }
  foreach entry $late_pins {
    hasten_late_pin {*}$entry
  }
  if {[dict size $weak]} {
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    puts "drivers strengthened: [strengthen_drivers [limit_drivers]]"
  }
  if {$setup_miss} {
    repair_timing -setup -setup_margin $setup_margin -verbose
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }

  set rerouted [end_edit $stage]
}
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_slack after
set handle [open $::env(OUTPUT_DB).changes w]
puts $handle $rerouted
close $handle

write_db $::env(OUTPUT_DB)
puts "$stage stage took [stage_seconds $start] s"
