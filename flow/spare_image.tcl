# ============================================================================
# spare_image.tcl
# Layout picture of the spare modules over the block
# ============================================================================
# Wires and fill are hidden and the other cells drawn dim; spare gates and
# ties show in one colour, spare flops in another.

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set scale [expr {double([$block getDbUnitsPerMicron])}]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false

select -type Inst -name "spare_*" -highlight 0
select -type Inst -name "spare_*_dff" -highlight 3

set area [list 0 0 [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]
save_image -width 1200 -area $area $::env(OUTPUT_PNG)
exit
