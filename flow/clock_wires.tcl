# ============================================================================
# clock_wires.tcl
# The clock nets' wires and the cells of a routed database, as a table
# ============================================================================
# INPUT_DB is written to DUMP, one line a row: 'net', the name of each clock
# net (signal type CLOCK), its shape count and a SHA-1 of its shapes in
# order; and 'cell', the name, master, origin and orientation of each cell
# but fill. scripts/clock_wires.py compares two such tables.

source [file join [file dirname [info script]] grade_procs.tcl]
package require sha1

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set handle [open $::env(DUMP) w]
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set wire [$net getWire]
  set shapes [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
  puts $handle [join [list net [$net getName] [llength $shapes] [sha1::sha1 -hex [join $shapes \n]]] \t]
  incr nets
}
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    continue
  }
  puts $handle [join [list cell [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]] \t]
  incr cells
}
close $handle
puts "clock_wires: $::env(INPUT_DB): $nets clock nets and $cells cells in $::env(DUMP)"
