# ============================================================================
# eco_close.tcl
# One closing round of a functional ECO on a fresh extraction, in one mode
# ============================================================================
#
# As the release's closing rounds, with the ECO's start cells locked: only
# cells that the ECO added may be sized or moved, and repair otherwise adds
# buffers. The clock tree is not rebalanced, since
# the ECO keeps it; its skew is judged by sign-off and the skew table.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] eco_frozen.tcl]

# A timing ECO (ECO_GRADE set, the 128 MHz grade) may also size start cells
# on the failing paths where the larger cell fits in place, and holds every
# clock net's wires while it routes (flow/grade_procs.tcl)
set grade [expr {[info exists ::env(ECO_GRADE)] && $::env(ECO_GRADE) ne ""}]
if {$grade} {
  source [file join [file dirname [info script]] grade_procs.tcl]
  set ::hold_clocks 1
}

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
# The grade's sizing aims at its repair stage's margin (grade_repair.tcl)
set grade_margin 0.08

report_slack before

# The start cells are those of the release's database
set start_cells [read_start_cells $::env(ECO_START_CELLS)]

# ----------------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------------
# In shift mode only hold is repaired, as in the release's rounds. On the
# ECO's side the limits are 10% inside the cells' own, as in the release's
# ECO stage: sign-off's extraction read a start register's rerouted net at
# 317 fF where the flow's read it under the 300 fF limit.
# A strong buffer of the ECO is taken again only when it is over the
# cells' own limits, so that nets that sit inside the margin after their
# repair do not bring new buffers in every round.
if {$mode eq "func"} {
  set hard [frozen_limit_drivers]
  set_max_capacitance 0.27 [current_design]
  set_max_transition  2.25 [current_design]
  set weak {}
  dict for {name net} [eco_side [frozen_limit_drivers] $start_cells] {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    if {[dict exists $hard $name] || [dict exists $start_cells $name] || [$master getName] ne $::drive_cell} {
      dict set weak $name $net
    }
  }
  set setup_miss [expr {[worst_slack -max] < 0.0}]
  set fanout     [fanout_misses]
} else {
  set weak       {}
  set setup_miss 0
  set fanout     0
}
set hold_miss [expr {[worst_slack -min] < 0.0}]

puts "drivers over the limits:          [dict size $weak]"
puts "nets over the fanout limit:       $fanout"
puts "setup missed:                     $setup_miss"
puts "hold missed:                      $hold_miss"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set rerouted 0
if {[dict size $weak] || $setup_miss || $hold_miss || $fanout} {
  begin_edit
  freeze_start_cells $start_cells
  if {$fanout} {
    puts "fanout buffers: [fanout_buffers $start_cells]"
  }
  set drivers $weak
  if {$setup_miss && $grade} {
    # The grade sizes in place and buffers weak drivers beside them
    # (grade_procs.tcl), in place of release 1.1's setup rule
    grade_row_index
    set sized [grade_size_paths $grade_margin $hold_margin]
    puts "cells sized: [llength $sized]"
    set handle [open $::env(OUTPUT_DB).sized w]
    foreach entry $sized {
      puts $handle [join $entry " "]
    }
    close $handle
    puts "weak drivers buffered: [grade_buffer_drivers [grade_weak_drivers $grade_margin]]"
    place_clear_of_clocks
  } elseif {$setup_miss} {
    set drivers [dict merge $drivers [setup_drivers $start_cells $setup_margin]]
  }
  puts "drivers strengthened: [strengthen_frozen $drivers $start_cells]"
  if {$hold_miss} {
    puts "hold buffers: [hold_buffers $hold_margin]"
  }
  set rerouted [end_frozen_edit $stage]
  release_start_cells $start_cells
}
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_slack after
set handle [open $::env(OUTPUT_DB).changes w]
puts $handle $rerouted
close $handle
# Slack after the round, for eco_close.sh: a round that changes nothing
# must leave none negative
set handle [open $::env(OUTPUT_DB).slack w]
puts $handle [format "%.4f %.4f" [worst_slack -max] [worst_slack -min]]
close $handle

write_db $::env(OUTPUT_DB)
puts "$stage stage took [stage_seconds $start] s"
