# ============================================================================
# clock_image.tcl
# Picture of the clock tree cells after CTS
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
open_stage $::env(INPUT_DB) {slow}

set block [ord::get_db_block]
set die   [$block getDieArea]

# Clock buffers, gates and registers over the macros; nets are not routed yet
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
gui::set_display_controls "Instances/StdCells/Sequential" visible true
gui::set_display_controls "Misc/Scale bar" visible true

save_image -width 1200 \
  -area [list 0 0 [um [$die xMax]] [um [$die yMax]]] \
  [file rootname $::env(INPUT_DB)].png
exit
