# ============================================================================
# image.tcl
# Layout picture of the placed block
# ============================================================================

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set scale [expr {double([$block getDbUnitsPerMicron])}]
# Supply wires would hide the cells
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 1200 \
  -area [list 0 0 [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]] \
  [file rootname $::env(INPUT_DB)].png
exit
