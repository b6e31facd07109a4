# ============================================================================
# clock_image.tcl
# Picture of the clock tree cells after CTS
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
open_stage $::env(INPUT_DB) {slow}

set block [ord::get_db_block]
set die   [$block getDieArea]

# Registers in grey over the macros; the trunks and the test muxes, the root
# gates, the tree buffers and the schedule cells each in a colour of their own.
# The nets are not routed yet.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
gui::set_display_controls "Instances/StdCells/Sequential" visible true
gui::set_display_controls "Misc/Scale bar" visible true

foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *_trunk_* $name] || [string match u_clocks.u_*_mux.* $name]} {
    gui::highlight_inst $name 0
  } elseif {$master eq "sg13g2_slgcp_1"} {
    gui::highlight_inst $name 1
  } elseif {[string match clk* $name]} {
    if {[string match clktap_* $name] || [string match clkskew_* $name]} {
      gui::highlight_inst $name 3
    } else {
      gui::highlight_inst $name 2
    }
  }
}

save_image -width 1200 \
  -area [list 0 0 [um [$die xMax]] [um [$die yMax]]] \
  [file rootname $::env(INPUT_DB)].png
exit
