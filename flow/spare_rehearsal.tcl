# ============================================================================
# spare_rehearsal.tcl
# Metal-only change on a copy of release 1.3 that uses one spare module
# ============================================================================
# The inverter pair of module SPARE_MODULE is spliced into a two-pin signal
# net near it with setup slack to spare, and the module's flop is hung on
# the clock leaf that the plan gave it, D and reset still tied and Q open.
# No cell is placed, moved or sized, no diode is added and the fill stays:
# only the touched nets are routed again, every other wire is held.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] eco_frozen.tcl]
source [file join [file dirname [info script]] grade_procs.tcl]
source [file join [file dirname [info script]] spare_procs.tcl]

set start [clock seconds]
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set module spare_$::env(SPARE_MODULE)
set ::clock_tree_built 1
open_stage $::env(INPUT_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}
set block [ord::get_db_block]
report_slack before

set cells {}
foreach entry [read_spare_table $::env(SPARE_TABLE)] {
  dict set cells [lindex $entry 0] $entry
}
foreach name [list ${module}_inv_0 ${module}_inv_1 ${module}_dff] {
  if {![dict exists $cells $name] || [$block findInst $name] eq "NULL"} {
    error "$name is not a spare cell of the layout"
  }
}
set first  [$block findInst ${module}_inv_0]
set second [$block findInst ${module}_inv_1]
set flop   [$block findInst ${module}_dff]
set leaf   [lindex [dict get $cells ${module}_dff] 6]

# ----------------------------------------------------------------------------
# Net to splice
# ----------------------------------------------------------------------------
# A two-pin net between standard cells within 40 um of the pair, neither a
# clock nor a scan net, with the most setup slack at its load in func mode
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
lassign [centre $first] fx fy
set best {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
    continue
  }
  if {[string match spare_* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set load ""
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      set load $iterm
    }
  }
  set far 0
  foreach iterm [list $driver $load] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
      set far 1
    }
    lassign [centre $inst] x y
    if {abs($x - $fx) + abs($y - $fy) > 40000} {
      set far 1
    }
  }
  if {$far || [[$load getMTerm] getName] in {SCD SCE CLK RESET_B}} {
    continue
  }
  set pin [get_pins "[plain_name [[$load getInst] getName]]/[[$load getMTerm] getName]"]
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack < 2.0} {
    continue
  }
  if {![llength $best] || $slack > [lindex $best 0]} {
    set best [list $slack $net $load]
  }
}
if {![llength $best]} {
  error "no two-pin net with 2 ns of setup slack within 40 um of ${module}_inv_0"
}
lassign $best slack net load
set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
puts [format "spliced net: %s into %s, setup slack %.3f ns" [$net getName] $load_name $slack]

# ----------------------------------------------------------------------------
# Metal-only edits
# ----------------------------------------------------------------------------
# Only the nets whose pins change are routed again: the global router's
# incremental end takes no other (flow/spare_procs.tcl), and every other
# wire is held
set ::pins_before   [net_pins]
set ::places_before [inst_places]
routing_setup
global_route -start_incremental

# A do-not-touch cell's pins cannot be disconnected (ODB-0370)
foreach inst [list $first $second] {
  $inst setDoNotTouch 0
}
set ties {}
foreach iterm [list [$first findITerm A] [$second findITerm A] [$flop findITerm CLK]] {
  lappend ties [[$iterm getNet] getName]
  $iterm disconnect
}
$load disconnect
[$first findITerm A] connect $net
set middle [odb::dbNet_create $block rehearsal_net_0]
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
set output [odb::dbNet_create $block rehearsal_net_1]
[$second findITerm Y] connect $output
$load connect $output
set clock_net [$block findNet $leaf]
if {$clock_net eq "NULL"} {
  error "leaf $leaf is not in the layout"
}
[$flop findITerm CLK] connect $clock_net
puts "flop ${module}_dff on leaf $leaf; pair ${module}_inv_0 and ${module}_inv_1; ties released: [lsort -unique $ties]"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set touched [touched_nets $::pins_before $::places_before]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets rerouted: [llength $touched] ([join [lsort $touched] { }])"
set ::hold_clocks 1
frozen_global_route -congestion_report_file $::report_dir/${stage}_congestion.rpt
frozen_route [list -output_drc $::report_dir/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1]
set violations [check_antennas -report_file $::report_dir/${stage}_antennas.rpt]
if {$violations} {
  error "the metal-only change breaks the antenna rule on $violations nets, and may add no diode"
}
if {![design_is_routed]} {
  error "nets are left unrouted after the metal-only change"
}
global_connect
report_slack after

write_db $::env(OUTPUT_DB)
puts "$stage stage took [stage_seconds $start] s"
