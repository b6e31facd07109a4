# ============================================================================
# grade_repair.tcl
# Timing ECO of the 128 MHz grade on release 1.1's routed database
# ============================================================================
#
# INPUT_DB (release 1.1's final database) is timed on its own final
# extractions (SPEF_PREFIX) with the func constraints at CLK_SMP_PERIOD_NS.
# The cells on the paths within the setup margin are sized where the larger
# cell fits in place (flow/grade_procs.tcl), a weak driver that no size
# serves gets a strong buffer, every other cell keeps its place and size,
# and only the nets whose pins changed are routed again, with every clock
# net's wires held. Antennas, fill and the closing rounds follow
# (flow/eco_close.sh). With GRADE_PLAN set, the stage only reports what it
# would change and the slack that the sizes give on the extraction.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] eco_frozen.tcl]
source [file join [file dirname [info script]] grade_procs.tcl]

set start [clock seconds]
set plan  [expr {[info exists ::env(GRADE_PLAN)] && $::env(GRADE_PLAN) ne ""}]
set stage [expr {$plan ? "grade_plan" : [file rootname [file tail $::env(OUTPUT_DB)]]}]
set ::clock_tree_built 1
open_stage $::env(INPUT_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}
set block [ord::get_db_block]

# Sizing aims at 0.08 ns of setup slack on the extraction, since the
# rerouted nets and sign-off's own extraction move it; hold keeps the
# closing rounds' 0.03 ns
set setup_margin 0.08
set hold_margin  0.03
set ::hold_clocks 1

set clocks {}
foreach clock [all_clocks] {
  lappend clocks "[get_name $clock] [get_property $clock period] ns"
}
puts "clocks: [join $clocks {, }]"
report_slack before

set start_cells [start_cells]
if {!$plan} {
  write_start_cells $start_cells $::env(ECO_START_CELLS)
}

# ----------------------------------------------------------------------------
# Sizing and buffers
# ----------------------------------------------------------------------------
if {$plan} {
  set ::pins_before   [net_pins]
  set ::places_before [inst_places]
  remove_fillers
} else {
  begin_edit
}
freeze_start_cells $start_cells
grade_row_index
set failing {}
foreach pin [grade_endpoints $setup_margin] {
  dict set failing $pin [get_property [get_pins $pin] slack_max]
}
set sized [grade_size_paths $setup_margin $hold_margin]
report_slack sized
puts "endpoints within the margin before sizing, slack before and after (ns):"
dict for {pin slack} $failing {
  puts [format "  %-45s %7.3f %7.3f" $pin $slack [get_property [get_pins $pin] slack_max]]
}

set weak [grade_weak_drivers $setup_margin]
puts "weak drivers that no size serves: [dict size $weak]"
dict for {name net} $weak {
  set inst   [$block findInst $name]
  set output [[[$block findNet $net] getFirstOutput] getMTerm]
  set pin    [get_pins "[plain_name $name]/[$output getName]"]
  puts [format "  %-40s %-18s %s, slew %.3f ns" $name [[$inst getMaster] getName] $net [get_property $pin slew_max]]
}
set buffered [grade_buffer_drivers $weak]
place_clear_of_clocks

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
if {$plan} {
  set rerouted 0
  set touched [touched_nets $::pins_before $::places_before]
} else {
  set rerouted [end_frozen_edit $stage]
  release_start_cells $start_cells
  global_connect
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set text "cells resized: [llength $sized]\n"
foreach entry $sized {
  append text "[join $entry { }]\n"
}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match FILLER_* $name]} {
    lappend added "$name [[$inst getMaster] getName]"
  }
}
append text "cells added: [llength $added]\n[join $added \n]\n"
append text "buffered drivers: $buffered\n"
if {$plan} {
  append text "nets whose pins change: [llength $touched]\n"
} else {
  append text "nets rerouted: $rerouted\n"
}
write_report ${stage}_cells.rpt $text

if {!$plan} {
  write_db $::env(OUTPUT_DB)
}
puts "$stage stage took [stage_seconds $start] s"
