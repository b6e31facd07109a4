# ============================================================================
# eco_image.tcl
# Layout picture of a functional ECO: the cells it added, highlighted
# ============================================================================
# Signal and supply wires are hidden so that the cells show, and every cell
# whose name starts with eco (patch cells, repair buffers, diodes) is
# highlighted on release 1.0's placement.

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set scale [expr {double([$block getDbUnitsPerMicron])}]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name "eco*" -highlight 0
save_image -width 1200 \
  -area [list 0 0 [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]] \
  $::env(OUTPUT_PNG)
exit
