# ============================================================================
# finish.tcl
# Final database, DEF and netlist of the routed block
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

set start [clock seconds]
set ::clock_tree_built 1
open_stage $out_dir/7_eco.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
global_connect
check_placement
if {![design_is_routed]} {
  error "7_eco.odb has unrouted nets"
}

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# The clock tree names some buffers and their output nets alike. A netlist
# reader then meets a cell and a wire of one name, and a SPEF reader takes the
# cell's pins for the net's, so such nets get a suffix of their own.
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $instance_names $name]} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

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
# Fill has no Liberty cell and no function, so the netlist leaves it out.
# Antenna diodes stay, since their Liberty cell loads the nets.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/final.v

report_design_area
puts "finish stage took [stage_seconds $start] s"
