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
set area [list 0 0 [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]
if {[info exists ::env(IMAGE_CELLS)]} {
  # A timing ECO names its changed cells in a file (scripts/clock_wires.py),
  # and the picture shows the box round them with 40 um to spare, since a
  # few cells on the whole die would be single pixels
  set handle [open $::env(IMAGE_CELLS)]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  if {![llength $names]} {
    error "no changed cells in $::env(IMAGE_CELLS)"
  }
  set box {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "changed cell $name is not in $::env(INPUT_DB)"
    }
    select -type Inst -name [string map {[ \\[ ] \\]} $name] -highlight 0
    set b [$inst getBBox]
    if {![llength $box]} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] \
                    [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
    }
  }
  # The other cells are drawn dim, so that the changed ones show
  gui::set_display_controls "Instances/StdCells/*" visible false
  lassign $box x0 y0 x1 y1
  set area [list [expr {max(0.0, $x0 / $scale - 40.0)}] [expr {max(0.0, $y0 / $scale - 40.0)}] \
                 [expr {min([$die xMax] / $scale, $x1 / $scale + 40.0)}] \
                 [expr {min([$die yMax] / $scale, $y1 / $scale + 40.0)}]]
} else {
  select -type Inst -name "eco*" -highlight 0
}
save_image -width 1200 -area $area $::env(OUTPUT_PNG)
exit
