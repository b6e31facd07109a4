# ============================================================================
# finish.tcl
# Final database, DEF and netlist of the routed block
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]

set start [clock seconds]
set ::clock_tree_built 1
open_stage $::env(INPUT_DB)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
global_connect
check_placement
if {![design_is_routed]} {
  error "$::env(INPUT_DB) has unrouted nets"
}

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# Repeated here for databases routed before the route stage did it
name_nets_apart

# ----------------------------------------------------------------------------
# Database and DEF
# ----------------------------------------------------------------------------
write_db $out_dir/final.odb

# Routing obstructions would stream as extra layers, so the DEF goes without
# them. The database keeps them.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out_dir/final.def

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Fill and decap cells carry no function, so the netlist leaves them out,
# with any other cell that has no Liberty view. Antenna diodes stay, since
# they load their nets.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master isBlock]} {
      continue
    }
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name] ||
        ![llength [get_lib_cells -quiet */$name]]} {
      lappend physical_only $name
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/final.v

report_design_area
puts "finish stage took [stage_seconds $start] s"
