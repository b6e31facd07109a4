# ============================================================================
# spare_mend.tcl
# Nets of the spare stage routed again where extraction found an open
# ============================================================================
# The detailed router can leave a wire that extraction splits although its
# shapes connect (a tie net whose part beside the driver and the rest met
# on collinear Metal2 segments, run record R26). Routed
# again alone, the net took the same wires, so the pins apart from the
# driver's part move to another tie cell of the same module with room for
# them, and both nets are routed afresh while every other wire is held.
# Any other net is routed again as it is. No cell moves.
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] eco_frozen.tcl]
source [file join [file dirname [info script]] grade_procs.tcl]
source [file join [file dirname [info script]] spare_procs.tcl]

set start [clock seconds]
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set ::clock_tree_built 1
open_stage $::env(INPUT_DB)
set block [ord::get_db_block]

proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set handle [open $::env(MEND_NETS)]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set names {}
set moves {}
foreach line $lines {
  lassign [split $line "\t"] name apart
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in $::env(INPUT_DB)"
  }
  lappend names $name
  if {![regexp {^(spare_\d+)_tie_net_\d+$} $name -> module] || ![llength $apart]} {
    continue
  }
  set target ""
  foreach other [$block getNets] {
    set other_name [$other getName]
    if {$other_name ne $name && [string match ${module}_tie_net_* $other_name] &&
        [input_loads $other] + [llength $apart] <= 8} {
      set target $other
      break
    }
  }
  if {$target eq ""} {
    puts "no tie of $module has room for the [llength $apart] pins apart on $name; it is routed again as it is"
    continue
  }
  lappend names [$target getName]
  dict set moves $name [list $target $apart]
}
set names [lsort -unique $names]
puts "nets routed again: [llength $names] ([join $names { }])"

set ::pins_before   [net_pins]
set ::places_before [inst_places]
set ::hold_clocks 1
open_nets $names
routing_setup
global_route -start_incremental
close_nets
dict for {name entry} $moves {
  lassign $entry target apart
  foreach pin $apart {
    set slash [string last / $pin]
    set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $target
    $inst setDoNotTouch $touch
  }
  puts "pins moved from $name to [$target getName]: [join $apart { }]"
}
frozen_global_route
set report $::report_dir/${stage}_drc.rpt
frozen_route [list -output_drc $report -verbose 1 -droute_end_iter 6 {*}[expr {[info exists ::env(MEND_SEED)] ? [list -or_seed $::env(MEND_SEED)] : {}}]]
lassign [violation_nets $report] count nets
if {$count} {
  error "$count routing violations after the nets were routed again"
}
if {[check_antennas -report_file $::report_dir/${stage}_antennas.rpt]} {
  error "the nets routed again break the antenna rule"
}
set bare [unrouted_nets]
if {[llength $bare]} {
  error "nets are left unrouted: [llength $bare] ([lrange $bare 0 20])"
}
global_connect

write_db $::env(OUTPUT_DB)
puts "$stage stage took [stage_seconds $start] s"
