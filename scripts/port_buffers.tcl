# ============================================================================
# port_buffers.tcl
# What each port meets inside the block, in one mode
# ============================================================================

set check_name port_buffers
source [file join [file dirname [info script]] corner_load.tcl]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# A pin of a cell without timing arcs (an antenna diode) is no load. Each
# other pin is a buffer, an inverter or logic.
set report [own_require OWN_REPORT]
set handle [open $report w]
set count 0
set ports {}
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
  lappend ports [$iterator next]
}
$iterator finish

foreach port $ports {
  set direction [sta::pin_direction $port]
  if {$direction ni {input output bidirect}} {
    continue
  }
  set name  [get_full_name $port]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    own_fail "port $name is not in the database"
  }
  set roles {}
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock]} {
        lappend roles "logic $pin"
        continue
      }
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$cell eq ""} {
        own_fail "$pin has no Liberty view"
      }
      if {![llength [$cell timing_arc_sets]]} {
        continue
      }
      if {[$cell is_buffer] || [$cell is_inverter]} {
        lappend roles "buffer $pin"
      } else {
        lappend roles "logic $pin"
      }
    }
  }
  set clock    [sta::is_clock_src $port]
  set constant [expr {[sta::pin_sim_logic_value $port] in {0 1}}]
  puts $handle [join [list $name $direction $clock $constant {*}$roles] "\t"]
  incr count
}
close $handle
if {$count == 0} {
  own_fail "no port found"
}
puts "port_buffers: $mode mode, $count ports written to $report"
