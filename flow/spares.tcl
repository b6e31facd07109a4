# ============================================================================
# spares.tcl
# Spare modules added to the flow's routed layout
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] eco_frozen.tcl]
source [file join [file dirname [info script]] grade_procs.tcl]
source [file join [file dirname [info script]] spare_procs.tcl]

set start [clock seconds]
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set ::clock_tree_built 1

set table $::env(SPARE_TABLE)
set digest [string range [lindex [exec sha256sum $::env(INPUT_DB)] 0] 0 15]
if {[spare_table_source $table] ne $digest} {
  error "$table was planned on database [spare_table_source $table], and $::env(INPUT_DB) is $digest"
}
set cells [read_spare_table $table]

open_stage $::env(INPUT_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}
set block [ord::get_db_block]
report_slack before

set start_cells [start_cells]
write_start_cells $start_cells $::env(ECO_START_CELLS)

# ----------------------------------------------------------------------------
# Spares on their planned sites
# ----------------------------------------------------------------------------
# The tie nets and the nets within a micron of a new cell are routed
# afresh, and every other wire is held while the router works; clock nets
# stay clear, since the plan keeps every module a micron off their wires
set near [nets_near [spare_boxes $cells]]
puts "nets beside the planned cells: [llength $near]"
open_nets $near
set ::hold_clocks 1
begin_edit
close_nets
freeze_start_cells $start_cells
insert_spares $cells

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set rerouted [spare_route $stage]
release_start_cells $start_cells
check_spare_places $cells

# global_connect skips the supply pins of a do-not-touch cell, so the
# spares are joined to the grid before they are marked
global_connect
set marked [mark_spares $cells]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set text [spare_report $cells]
append text "do-not-touch: $marked (every spare but the flops)\n"
append text "nets rerouted: $rerouted\n"
write_report ${stage}_cells.rpt $text
puts -nonewline $text

write_db $::env(OUTPUT_DB)

# ----------------------------------------------------------------------------
# Extraction check
# ----------------------------------------------------------------------------
# Extraction drops the router's patches in the session that runs it, so
# it runs in sessions of its own (flow/spares_check.sh)
exec [file join [file dirname [info script]] spares_check.sh] $::env(OUTPUT_DB) >@ stdout 2>@ stderr
puts "$stage stage took [stage_seconds $start] s"
