# ============================================================================
# spare_map.tcl
# Spare-cell map of the final layout for chip integration
# ============================================================================

source [file join [file dirname [info script]] spare_procs.tcl]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells [read_spare_table $::env(SPARE_TABLE)]

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# One line a spare cell
# ----------------------------------------------------------------------------
# The place is the cell's lower-left corner; a flop's leaf is the nearest
# clock leaf with room for one more load on the tree, and roots
# lists the clock gates with such a leaf within the plan's reach
set lines [list [join {instance cell x_um y_um orient tie_nets leaf leaf_root leaf_loads leaf_um roots} "\t"]]
set flops 0
foreach entry $cells {
  lassign $entry name master x y orient pins leaf root distance roots
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in $::env(INPUT_DB)"
  }
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} {
    error "$name is [[$inst getMaster] getName] at [$inst getLocation], the table gives $master at $x $y"
  }
  set ties {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend ties [$net getName]
    }
  }
  set loads -
  if {$leaf ne "-"} {
    set net [$block findNet $leaf]
    if {$net eq "NULL"} {
      error "leaf $leaf of $name is not in $::env(INPUT_DB)"
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads >= 8} {
      error "leaf $leaf of $name has $loads loads, no room for the flop"
    }
    incr flops
  }
  lappend lines [join [list $name $master [um $x] [um $y] $orient [join [lsort -unique $ties] ,] \
                         $leaf $root $loads $distance $roots] "\t"]
}

set handle [open $::env(SPARE_MAP) w]
puts $handle [join $lines "\n"]
close $handle
puts "spare_map: [llength $cells] spare and tie cells, $flops flops with a leaf, in $::env(SPARE_MAP)"
