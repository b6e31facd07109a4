# ============================================================================
# spare_plan.tcl
# Cells, free rows, wires and clock leaves for the spare plan
# ============================================================================
# Reads the flow's final database (INPUT_DB) and writes the tables that
# scripts/spare_plan.py places the spare modules from, into PLAN_DIR.

source [file join [file dirname [info script]] grade_procs.tcl]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dir $::env(PLAN_DIR)
file mkdir $dir

proc write_rows {file header rows} {
  set handle [open $file w]
  puts $handle [join $header "\t"]
  foreach row $rows {
    puts $handle [join $row "\t"]
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Cells and rows
# ----------------------------------------------------------------------------
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                   [expr {[$master isBlock] ? "macro" : "cell"}]]
}
write_rows $dir/cells.tsv {name master x0 y0 x1 y1 kind} $cells

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$row getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                  [[$row getSite] getWidth] [$row getOrient]]
}
write_rows $dir/rows.tsv {name x0 y0 x1 y1 site orient} $rows

set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [expr {[$blockage isSoft] ? "soft" : "hard"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
write_rows $dir/blockages.tsv {kind x0 y0 x1 y1} $blockages

set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set inputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        lappend inputs [$mterm getName]
      }
    }
    lappend masters [list [$master getName] [$master getWidth] [$master getHeight] [join $inputs ,]]
  }
}
write_rows $dir/masters.tsv {name width height inputs} $masters

# ----------------------------------------------------------------------------
# Wires on Metal1 and Metal2, and vias, of every routed signal net
# ----------------------------------------------------------------------------
# The ECO frees a net with such a shape within a micron of a new cell
# (near_boxes, flow/grade_procs.tcl), so the plan avoids them
set shapes {}
foreach net [held_nets] {
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "rect"} {
      lassign $shape kind layer x0 y0 x1 y1
      if {$layer in {Metal1 Metal2}} {
        lappend shapes [list [$net getName] $clock $layer $x0 $y0 $x1 $y1]
      }
    } else {
      lassign $shape kind via x y
      lappend shapes [list [$net getName] $clock via $x $y $x $y]
    }
  }
}
write_rows $dir/shapes.tsv {net clock layer x0 y0 x1 y1} $shapes

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# Each register's clock net, the cell that drives it, and the root of its
# subtree: the clock gate or the port that the buffers lead back to
proc clock_root {net} {
  set seen 0
  while {$seen < 64} {
    incr seen
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "none"}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9]|dlyb)_} $master]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return "none"
}

set leaves {}
set registers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set flops 0
  set macros 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    if {[$master isBlock]} {
      incr macros
    } elseif {[string match sg13g2_sdfrbp* [$master getName]]} {
      incr flops
      set box [$inst getBBox]
      lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
                           [expr {([$box yMin] + [$box yMax]) / 2}] [$net getName]]
    }
  }
  if {!$flops && !$macros} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set dname port
    set dmaster port
    set x 0
    set y 0
  } else {
    set dinst [$driver getInst]
    set dname [$dinst getName]
    set dmaster [[$dinst getMaster] getName]
    set box [$dinst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend leaves [list [$net getName] $dname $dmaster $x $y $loads $flops $macros [clock_root $net]]
}
write_rows $dir/leaves.tsv {net driver master x y loads flops macros root} $leaves
write_rows $dir/registers.tsv {name x y net} $registers

puts "spare_plan: [llength $cells] cells, [llength $rows] rows, [llength $shapes] shapes,\
  [llength $leaves] clock leaves, [llength $registers] registers"
