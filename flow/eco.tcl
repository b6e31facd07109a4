# ============================================================================
# eco.tcl
# Clock and timing repair on the routed database with extracted parasitics
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set start [clock seconds]
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set ::clock_tree_built 1
open_stage $::env(INPUT_DB)

set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}

# New wires are estimated until the next extraction
set setup_margin 0.05
set hold_margin  0.03

# Limits 10% inside the cells' own, so that a net that the reroute lengthens
# stays under the Liberty limit
set_max_capacitance 0.27 [current_design]
set_max_transition  2.25 [current_design]

report_slack before

# ----------------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------------
set long_leaves [long_leaf_buffers]
set late_cells  [late_balance_cells]
clock_means
set early_pins  [schedule_misses early]
set late_pins   [schedule_misses late]
set unbuffered  [unbuffered_scan_ports]
set weak        [limit_drivers]

puts "leaf buffers on long wires:            [llength $long_leaves]"
puts "balance cells above late registers:    [llength $late_cells]"
puts "scheduled pins early by over $schedule_tol ns:  [llength $early_pins]"
puts "scheduled pins late by over $schedule_tol ns:   [llength $late_pins]"
puts "scan ports without a buffer:           [llength $unbuffered]"
puts "drivers over the limits:               [dict size $weak]"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
if {[worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin ||
    [llength $long_leaves] || [llength $late_cells] || [llength $early_pins] ||
    [llength $late_pins] || [llength $unbuffered] || [dict size $weak]} {
  begin_edit

  foreach name $long_leaves {
    move_leaf_buffer $name
  }
  foreach entry $late_cells {
    speed_up_balance $entry
  }
  set early [early_registers]
  puts "clock nets with early registers: [dict size $early]"
  dict for {net group} $early {
    delay_early_group $net $group
  }
  foreach entry $early_pins {
    delay_early_pin {*}$entry
  }
  foreach entry $late_pins {
    hasten_late_pin {*}$entry
  }
  foreach bterm $unbuffered {
    buffer_port $bterm
  }

  # Routed wires leave some small drivers with a load they cannot switch in
  # time, which setup repair alone does not mend
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  puts "drivers strengthened: [strengthen_drivers [limit_drivers]]"
  puts "drivers on failing paths strengthened: [strengthen_drivers [critical_drivers]]"
  if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -verbose
  }
  repair_timing -hold -hold_margin $hold_margin -verbose

  end_edit $stage
} else {
  puts "nothing to repair"
}
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Wires of the changed nets are new, so the slack below mixes extracted and
# estimated parasitics. The extraction after the ECO gives the real figure.
report_slack after
write_report ${stage}_clocks.rpt [clock_report "Clock tree after the ECO, route parasitics"]

write_db $::env(OUTPUT_DB)
puts "$stage stage took [stage_seconds $start] s"
