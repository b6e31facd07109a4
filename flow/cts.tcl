# ============================================================================
# cts.tcl
# Clock trunks, gated trees and the skew schedule
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]

set start [clock seconds]
open_stage $out_dir/4_place.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_center {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2.0}]] \
    [dbu [expr {$y - [um [$master getHeight]] / 2.0}]]
  $inst setPlacementStatus PLACED
}

proc iterm_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# insert_buffer stops on parasitics that an edit left stale (EST-0104), so
# they are estimated afresh first. Nets and buffers take different names,
# since a SPEF node of a net that shares its name with an instance reads as
# that instance's pin (STA-1652). Returns the new buffer.
proc buffer_before {iterm cell point prefix} {
  estimate_parasitics -placement
  insert_buffer -load_pins [list [iterm_pin $iterm]] -buffer_cell $cell \
    -location $point -buffer_name ${prefix}_ -net_name ${prefix}_net_
  [[$iterm getNet] getFirstOutput] getInst
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# Macro outlines with their halo, in um
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list \
      [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
      [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
  }
}

# Hard placement blockages too, where no buffer can stand
set blocked_boxes $macro_boxes
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

proc segment_clear {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {max($x0, $x1) > $left && min($x0, $x1) < $right &&
        max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
      return 0
    }
  }
  return 1
}

# The nearest coordinate to value at which a segment clears every macro
proc clear_track {value step test} {
  for {set offset 0.0} {$offset < 2000.0} {set offset [expr {$offset + $step}]} {
    foreach candidate [list [expr {$value - $offset}] [expr {$value + $offset}]] {
      if {[{*}$test $candidate]} {
        return $candidate
      }
    }
  }
  error "no clear track near $value"
}

# A trunk point inside a blocked box moves back along the trunk, so that the
# buffer stands before the stretch it drives across.
proc free_point {point step_x step_y} {
  lassign $point x y
  foreach box $::blocked_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      if {$step_y > 0} { set y [expr {$bottom - 3.0}] }
      if {$step_y < 0} { set y [expr {$top + 3.0}] }
      if {$step_x > 0} { set x [expr {$left - 3.0}] }
      if {$step_x < 0} { set x [expr {$right + 3.0}] }
    }
  }
  list $x $y
}

# ----------------------------------------------------------------------------
# Clock structure
# ----------------------------------------------------------------------------
# Each clock port feeds one test mux, whose output reaches the root clock
# gates, the free-running registers and, for clk_link, the whole domain.
set clock_ports {clk_smp clk_link}

foreach port $clock_ports {
  set loads [input_loads [[$block findBTerm $port] getNet]]
  if {[llength $loads] != 1} {
    error "$port reaches [llength $loads] pins, expected the test mux alone"
  }
  set mux($port) [[lindex $loads 0] getInst]
  puts "$port enters [$mux($port) getName]"
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
puts "root clock gates: [llength $gates]"

# ----------------------------------------------------------------------------
# Test clock port
# ----------------------------------------------------------------------------
# func mode defines no clock on clk_scan, so buffer_ports gave that port a
# size-1 buffer, which made both trees 0.13 ns later in shift than in func.
# The port drives the clk_smp test mux directly, since that tree has only
# 0.06 ns in hand under the insertion limit, and a buf_4 beside the clk_link
# test mux drives that one, so that a buffer stands at the port.
set scan_net [[$block findBTerm clk_scan] getNet]
foreach iterm [input_loads $scan_net] {
  set buffer [$iterm getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    continue
  }
  set buffered [[output_iterm $buffer] getNet]
  foreach load [input_loads $buffered] {
    $load disconnect
    $load connect $scan_net
  }
  puts "clk_scan port buffer [$buffer getName] removed"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffered
}

set scan_loads {}
foreach iterm [input_loads $scan_net] {
  lappend scan_loads [iterm_name $iterm]
}
set mux_inputs {}
foreach port $clock_ports {
  lappend mux_inputs [$mux($port) getName]/A1
}
if {[lsort $scan_loads] ne [lsort $mux_inputs]} {
  error "clk_scan reaches {$scan_loads}, expected the test mux inputs {$mux_inputs}"
}

# ----------------------------------------------------------------------------
# Test muxes at their pins
# ----------------------------------------------------------------------------
foreach port $clock_ports {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  place_center $mux($port) $pin_x [expr {[um [$core yMin]] + 5.0}]
}

# Scan clock buffer of the clk_link mux, one row above it
lassign [inst_center $mux(clk_link)] link_x link_y
set scan_link_input [$mux(clk_link) findITerm A1]
set scan_buffer [buffer_before $scan_link_input sg13g2_buf_4 \
                   [list $link_x [expr {$link_y + 3.78}]] clk_scan_link]
$scan_buffer setSourceType NETLIST
puts "clk_scan drives [$mux(clk_smp) getName]/A1 and [$scan_buffer getName]"

# ----------------------------------------------------------------------------
# Root gates at the centre of their sinks
# ----------------------------------------------------------------------------
foreach gate $gates {
  set points {}
  foreach iterm [input_loads [[output_iterm $gate] getNet]] {
    lappend points [inst_center [$iterm getInst]]
  }
  lassign [centroid $points] x y
  place_center $gate $x $y
  puts [format "%-32s %5d sinks, placed at %7.1f %7.1f" [$gate getName] [llength $points] $x $y]
}

# ----------------------------------------------------------------------------
# Scheduled macro pins off the tree
# ----------------------------------------------------------------------------
# Each early macro clock pin is taken off its net, so that the tree is built
# for the registers alone, and joined later to a branch that arrives early
# enough. A pin remembers the driver of its net as the root of its tree.
set early_pins {}
foreach row [read_schedule] {
  lassign $row pattern offset reason
  if {$offset >= 0.0} {
    continue
  }
  foreach pin [schedule_pins $pattern] {
    set iterm [sta::sta_to_db_pin $pin]
    set root  [[[$iterm getNet] getFirstOutput] getInst]
    lappend early_pins [list $iterm $root $offset]
    $iterm disconnect
  }
}
puts "scheduled macro clock pins: [llength $early_pins]"

detailed_placement

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------
# Each trunk runs north from its test mux in the west column channel to the
# height of the centroid of its domain's registers, and then east to that
# centroid.
set trunk_cell sg13g2_buf_16
set trunk_step 350.0

proc domain_points {net} {
  set points {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [input_loads $current] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend queue [[output_iterm $inst] getNet]
      } else {
        lappend points [inst_center $inst]
      }
    }
  }
  return $points
}

foreach port $clock_ports {
  set net [[output_iterm $mux($port)] getNet]
  lassign [centroid [domain_points $net]] tap_x tap_y
  lassign [inst_center $mux($port)] mux_x mux_y

  # North leg, then east along a row channel
  set leg_x [clear_track $mux_x 5.0 [list apply {{y0 y1 x} {segment_clear $x $y0 $x $y1}} $mux_y $tap_y]]
  set tap_y [clear_track $tap_y 5.0 [list apply {{x0 x1 y} {segment_clear $x0 $y $x1 $y}} $leg_x $tap_x]]

  # The first buffer stands next to the mux, which is too weak for a long
  # wire. No buffer stands at the tap itself: the tree builder puts its root
  # buffer at the centre of the tap net's sinks, and a trunk buffer at the tap
  # only added a stage of 0.13 ns in front of it.
  set points [list [list $leg_x [expr {$mux_y + 10.0}]]]
  set length [expr {abs($tap_y - $mux_y) + abs($tap_x - $leg_x)}]
  set count  [expr {max(1, int(ceil($length / $trunk_step)))}]
  for {set index 1} {$index < $count} {incr index} {
    set along [expr {$length * $index / $count}]
    set north [expr {abs($tap_y - $mux_y)}]
    set north_sign [expr {$tap_y > $mux_y ? 1 : -1}]
    set east_sign  [expr {$tap_x > $leg_x ? 1 : -1}]
    if {$along <= $north} {
      set point [list $leg_x [expr {$mux_y + $north_sign * $along}]]
      lappend points [free_point $point 0 $north_sign]
    } else {
      set point [list [expr {$leg_x + $east_sign * ($along - $north)}] $tap_y]
      lappend points [free_point $point $east_sign 0]
    }
  }

  # insert_buffer keeps the net on the load side and numbers the new names,
  # so each buffer goes in between the previous one and the loads.
  foreach point $points {
    insert_buffer -net [$net getName] -buffer_cell $trunk_cell -location $point \
      -buffer_name ${port}_trunk_ -net_name ${port}_trunk_net_
    puts [format "%-24s at %7.1f %7.1f" [[[$net getFirstOutput] getInst] getName] {*}$point]
  }
  set tap_net($port) [$net getName]
  set trunk_end($port) [lindex $points end]
}

# ----------------------------------------------------------------------------
# Gate drivers
# ----------------------------------------------------------------------------
# The root gate is a size-1 cell, and after routing its wire to the tree root
# slowed the sequencer tree by 0.5 ns. A buf_16 beside each gate drives the
# gated net instead.
set gated_nets {}
foreach gate $gates {
  set net [[output_iterm $gate] getNet]
  lappend gated_nets [$net getName]
  lassign [inst_center $gate] x y
  insert_buffer -net [$net getName] -buffer_cell $trunk_cell -location [list $x $y] \
    -buffer_name clkdrive_ -net_name clkdrive_net_
}

# The tree builder skips a net whose driver is one of its own buffers made
# by timing repair, so the trunk and gate drivers are marked as netlist cells.
foreach inst [$block getInsts] {
  if {[string match *_trunk_* [$inst getName]] || [string match clkdrive_* [$inst getName]]} {
    $inst setSourceType NETLIST
  }
}

detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Left to itself the tree builder starts at the port and buffers the trunk
# again, so the tap nets and the gated nets are named. Liberty's fanout limit
# of 8 binds the clock pins too. Leaf clusters hold seven sinks at most, so
# that every leaf has room for a spare flop under that limit.
# The tree nets get no double-spacing rule: on congested channels the global
# router drops such rules one net per round of rip-up, which takes hours.
set tree_nets {}
foreach port $clock_ports {
  lappend tree_nets $tap_net($port)
}
lappend tree_nets {*}$gated_nets

clock_tree_synthesis \
  -clk_nets $tree_nets \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 7 \
  -distance_between_buffers 300 \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets

# The tree builder moves the driver of each net to its tree root, which left
# the gate to drive the long wire again, so the drivers go back to the gates.
# The last trunk buffer goes back to its trunk point for the same reason:
# moved to the root, it left the buffer before it a stretch twice as long.
foreach gate $gates {
  set driver [[lindex [input_loads [[output_iterm $gate] getNet]] 0] getInst]
  place_center $driver {*}[inst_center $gate]
}
foreach port $clock_ports {
  set driver [[[$block findNet $tap_net($port)] getFirstOutput] getInst]
  place_center $driver {*}$trunk_end($port)
}

# ----------------------------------------------------------------------------
# Long leaves
# ----------------------------------------------------------------------------
# The sparse gated trees end in leaves whose sinks lie up to 800 um from
# their buffer, and such a leaf missed the 150 ps clock-pin slew at the
# typical corner after routing. Sinks beyond the reach get a leaf buffer of
# their own, placed on the sink nearest their centroid, one per group of
# register sinks that lie within half the reach of each other.
set leaf_reach 250.0
set leaf_cell  sg13g2_buf_8

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc split_leaf {net} {
  set origin [iterm_center [$net getFirstOutput]]
  set far {}
  foreach iterm [input_loads $net] {
    if {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    if {[distance $origin [iterm_center $iterm]] > $::leaf_reach} {
      lappend far $iterm
    }
  }
  set count 0
  while {[llength $far]} {
    set seed  [lindex $far 0]
    set group {}
    set rest  {}
    foreach iterm $far {
      if {[distance [iterm_center $seed] [iterm_center $iterm]] <= $::leaf_reach / 2} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest
    set points {}
    foreach iterm $group {
      lappend points [iterm_center $iterm]
    }
    set middle [centroid $points]
    set spot   [lindex $points 0]
    foreach point $points {
      if {[distance $point $middle] < [distance $spot $middle]} {
        set spot $point
      }
    }
    set pins {}
    foreach iterm $group {
      lappend pins [iterm_pin $iterm]
    }
    estimate_parasitics -placement
    insert_buffer -load_pins $pins -buffer_cell $::leaf_cell -location $spot \
      -buffer_name clkleaf_ -net_name clkleaf_net_
    incr count
  }
  return $count
}

set leaf_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set net [[output_iterm $inst] getNet]
    if {$net ne "NULL"} {
      incr leaf_buffers [split_leaf $net]
    }
  }
}
puts "leaf buffers added for distant sinks: $leaf_buffers"
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The trees behind the root gates and the free-running registers are built
# one net at a time and not balanced against each other. Walking down from
# each tap, every subtree whose registers all arrive early enough gets delay
# cells at its input, so that the spread of each clock closes from below.
# The latest register is not moved and keeps the insertion delay.
set balance_window 0.30
set balance_guard  0.08
set balance_cells  {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Only buffers, delay cells and the root gates pass the clock on
proc clock_output {inst} {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master] &&
      $master ne "sg13g2_slgcp_1"} {
    return NULL
  }
  set output [output_iterm $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return NULL
  }
  $output getNet
}

# {min max} of the register arrivals below a net, from the snapshot
proc span {net} {
  if {[info exists ::spans($net)]} {
    return $::spans($net)
  }
  set low 1e9
  set high -1e9
  foreach iterm [input_loads $net] {
    if {[dict exists $::snapshot $iterm]} {
      set time [dict get $::snapshot $iterm]
      set low  [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    } elseif {[set child [clock_output [$iterm getInst]]] ne "NULL"} {
      lassign [span $child] child_low child_high
      set low  [expr {min($low, $child_low)}]
      set high [expr {max($high, $child_high)}]
    }
  }
  set ::spans($net) [list $low $high]
}

proc take_snapshot {} {
  set ::snapshot {}
  set ::latest {}
  array unset ::spans
  dict for {clock pins} [register_arrivals slow] {
    set high -1e9
    dict for {name time} $pins {
      dict set ::snapshot [sta::sta_to_db_pin [get_pins $name]] $time
      set high [expr {max($high, $time)}]
    }
    dict set ::latest $clock $high
  }
}

# The largest balance cell whose delay fits the amount, or none
proc fitting_cell {amount} {
  set tolerance [expr {0.5 * [dict get $::cell_delay [lindex $::balance_cells 0]]}]
  set choice ""
  foreach cell $::balance_cells {
    if {[dict get $::cell_delay $cell] <= $amount + $tolerance} {
      set choice $cell
    }
  }
  return $choice
}

# Delay cells in front of one input; returns the delay added. The delay of
# each cell is measured once, on the first input that needs one.
proc delay_input {iterm amount} {
  set pin [iterm_pin $iterm]
  lassign [inst_center [$iterm getInst]] x y
  if {![info exists ::cell_delay]} {
    estimate_parasitics -placement
    set before [pin_arrival $pin slow]
    set buffer [buffer_before $iterm [lindex $::balance_cells 0] [list $x $y] clkbal]
    foreach cell $::balance_cells {
      replace_cell [$buffer getName] $cell
      estimate_parasitics -placement
      dict set ::cell_delay $cell [expr {[pin_arrival $pin slow] - $before}]
    }
    puts "balance cell delays in ns: $::cell_delay"
    set choice [fitting_cell $amount]
    if {$choice eq ""} {
      set choice [lindex $::balance_cells 0]
    }
    replace_cell [$buffer getName] $choice
    set added [dict get $::cell_delay $choice]
  } else {
    set added 0.0
  }
  while {[set choice [fitting_cell [expr {$amount - $added}]]] ne ""} {
    buffer_before $iterm $choice [list $x $y] clkbal
    set added [expr {$added + [dict get $::cell_delay $choice]}]
  }
  return $added
}

proc balance {net offset floor latest} {
  foreach iterm [input_loads $net] {
    set child [clock_output [$iterm getInst]]
    if {[dict exists $::snapshot $iterm] || $child eq "NULL"} {
      continue
    }
    lassign [span $child] low high
    if {$high < 0} {
      continue
    }
    set low  [expr {$low + $offset}]
    set high [expr {$high + $offset}]
    set added 0.0
    if {$low < $floor && ![dict exists $::schedule_roots [$iterm getInst]]} {
      set room [expr {$latest - $::balance_guard - $high}]
      set want [expr {$floor - $low + 0.5 * $::balance_window}]
      set amount [expr {min($room, $want)}]
      if {$amount > 0.05} {
        set added [delay_input $iterm $amount]
      }
    }
    if {$low + $added < $floor} {
      balance $child [expr {$offset + $added}] $floor $latest
    }
  }
}

# A gate that feeds early macro pins keeps its own arrival and that of its
# driver, so that their outputs stay early enough to tap, and the subtrees
# below take the delay instead.
set schedule_roots {}
foreach entry $early_pins {
  set root [lindex $entry 1]
  dict set schedule_roots $root 1
  foreach iterm [input_loads [[output_iterm $root] getNet]] {
    if {[string match clkdrive_* [[$iterm getInst] getName]]} {
      dict set schedule_roots [$iterm getInst] 1
    }
  }
}

estimate_parasitics -placement
take_snapshot
puts "latest register arrival before balancing (ns): $::latest"
foreach port $clock_ports {
  set net  [$block findNet $tap_net($port)]
  set last [dict get $::latest [clock_of_pin [iterm_pin [$net getFirstOutput]]]]
  balance $net 0.0 [expr {$last - $balance_window}] $last
}
estimate_parasitics -placement
take_snapshot
puts "latest register arrival after balancing (ns): $::latest"

# ----------------------------------------------------------------------------
# Skew schedule
# ----------------------------------------------------------------------------
# Every early pin gets its own tap buffer on the branch of its tree that
# brings it closest to its target without being late, preferring near
# branches, so it takes its clock from a shorter path than the registers.
# The buffer keeps the long wire to the macro off the branch, which would
# slow every register below it. Pins join one at a time and load the
# branches that later pins try, so a second round moves the pins that ended
# late. Whatever is still early then gets delay cells on its own leaf net,
# one cell at a time.
set fanout_limit     8
set schedule_tol     0.05
set distance_weight  0.0005
set candidate_trials 3
set tap_cell         sg13g2_buf_4
set tap_delay        0.15
set tap_delay_per_um 0.0003
set delay_cells      {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc is_schedule_cell {inst} {
  expr {[string match clktap_* [$inst getName]] || [string match clkskew_* [$inst getName]]}
}

# Nets of a tree from its root down to, and not past, any tap
proc tree_nets {root} {
  set nets {}
  set queue [list [[output_iterm $root] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set child [clock_output $inst]
      if {$child ne "NULL" && ![is_schedule_cell $inst]} {
        lappend queue $child
      }
    }
  }
  return $nets
}

# The pin of a net nearest to a point, and its distance
proc nearest_pin {net x y} {
  set best 1e9
  foreach iterm [$net getITerms] {
    lassign [iterm_center $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best} {
      set best  $distance
      set point [list $px $py]
    }
  }
  list $best $point
}

# A point 5 um off the macro edge that holds the pin
proc outside_point {iterm} {
  lassign [iterm_center $iterm] x y
  set box [[$iterm getInst] getBBox]
  set edges [list \
    [expr {abs($y - [um [$box yMin]])}] [list $x [expr {[um [$box yMin]] - 5.0}]] \
    [expr {abs($y - [um [$box yMax]])}] [list $x [expr {[um [$box yMax]] + 5.0}]] \
    [expr {abs($x - [um [$box xMin]])}] [list [expr {[um [$box xMin]] - 5.0}] $y] \
    [expr {abs($x - [um [$box xMax]])}] [list [expr {[um [$box xMax]] + 5.0}] $y]]
  set best 1e9
  foreach {distance point} $edges {
    if {$distance < $best} {
      set best   $distance
      set result $point
    }
  }
  return $result
}

proc refresh_means {} {
  set ::means {}
  dict for {clock pins} [register_arrivals slow] {
    dict set ::means $clock [mean [dict values $pins]]
  }
}

proc pin_target {entry} {
  lassign $entry iterm root offset clock
  expr {[dict get $::means $clock] + $offset}
}

proc pin_error {entry} {
  lassign $entry iterm
  estimate_parasitics -placement
  expr {[pin_arrival [iterm_pin $iterm] slow] - [pin_target $entry]}
}

proc move_to {inst point} {
  lassign $point x y
  place_center $inst $x $y
}

proc join_branch {entry} {
  lassign $entry iterm root offset clock
  lassign [iterm_center $iterm] pin_x pin_y
  set target [pin_target $entry]

  # The tap buffer, made on the first visit
  set tap NULL
  if {[$iterm getNet] ne "NULL"} {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[string match clktap_* [$driver getName]]} {
      set tap $driver
      [$tap findITerm A] disconnect
    }
  }

  # Arrival at the pin is estimated as the branch arrival plus the tap
  # buffer and its wire, and every trial recalibrates the estimate.
  set ranked {}
  foreach net [tree_nets $root] {
    if {[llength [input_loads $net]] >= $::fanout_limit} {
      continue
    }
    set arrival [pin_arrival [iterm_pin [$net getFirstOutput]] slow]
    lassign [nearest_pin $net $pin_x $pin_y] distance point
    set estimate [expr {$arrival + $::tap_delay + $::tap_delay_per_um * $distance}]
    if {$estimate > $target + 2 * $::schedule_tol} {
      continue
    }
    lappend ranked [list [expr {abs($target - $estimate) + $::distance_weight * $distance}] \
      $net $distance $point $arrival]
  }
  # With no branch early enough, the earliest one is taken and the miss shows
  # in the report
  if {![llength $ranked]} {
    puts "Warning: [iterm_name $iterm] has no branch early enough for its target"
    set earliest 1e9
    foreach net [tree_nets $root] {
      set arrival [pin_arrival [iterm_pin [$net getFirstOutput]] slow]
      if {[llength [input_loads $net]] < $::fanout_limit && $arrival < $earliest} {
        lassign [nearest_pin $net $pin_x $pin_y] distance point
        set earliest $arrival
        set ranked [list [list 0.0 $net $distance $point $arrival]]
      }
    }
  }
  set ranked [lsort -real -index 0 $ranked]

  if {$tap eq "NULL"} {
    $iterm connect [lindex $ranked 0 1]
    set tap [buffer_before $iterm $::tap_cell [lindex $ranked 0 3] clktap]
    [$tap findITerm A] disconnect
  }

  # Late is scored above any early choice, since only delay can be added
  set best_score 1e9
  foreach candidate [lrange $ranked 0 [expr {$::candidate_trials - 1}]] {
    lassign $candidate cost net distance point arrival
    [$tap findITerm A] connect $net
    move_to $tap $point
    set error [pin_error $entry]
    set ::tap_delay [expr {$target + $error - $arrival - $::tap_delay_per_um * $distance}]
    set score [expr {($error > $::schedule_tol ? 1e3 + $error : abs($error)) + $::distance_weight * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best       $candidate
    }
    [$tap findITerm A] disconnect
  }
  [$tap findITerm A] connect [lindex $best 1]
  move_to $tap [lindex $best 3]
}

proc delay_pin {entry} {
  lassign $entry iterm
  set error [pin_error $entry]
  while {$error < -$::schedule_tol} {
    set buffer [buffer_before $iterm [lindex $::delay_cells 0] [outside_point $iterm] clkskew]
    set best_error 1e9
    foreach cell $::delay_cells {
      replace_cell [$buffer getName] $cell
      set trial [pin_error $entry]
      if {abs($trial) < abs($best_error)} {
        set best_error $trial
        set best_cell  $cell
      }
    }
    replace_cell [$buffer getName] $best_cell
    if {$best_error <= $error + 0.01} {
      break
    }
    set error $best_error
  }
}

# Each pin's clock is the clock of the root that fed it before the tree
estimate_parasitics -placement
set scheduled {}
foreach entry $early_pins {
  lassign $entry iterm root offset
  lappend scheduled [list $iterm $root $offset [clock_of_pin [iterm_pin [output_iterm $root]]]]
}

refresh_means
foreach entry $scheduled {
  join_branch $entry
}

refresh_means
foreach entry $scheduled {
  if {[pin_error $entry] > $schedule_tol} {
    join_branch $entry
  }
}

# Legalizing moves the tap buffers off the cells they were placed on, which
# changes their wires, so the delay cells are chosen after it
detailed_placement
refresh_means
foreach entry $scheduled {
  delay_pin $entry
}

detailed_placement
refresh_means
foreach entry $scheduled {
  lassign $entry iterm root offset clock
  puts [format "%-40s target %6.3f achieved %6.3f on %s" [iterm_name $iterm] $offset \
    [expr {$offset + [pin_error $entry]}] [[$iterm getNet] getName]]
}

# ----------------------------------------------------------------------------
# Timing repair against the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set setup_margin 0.10
set hold_margin  0.05

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
write_report 5_cts_clocks.rpt [clock_report "Clock tree after repair, placement parasitics"]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_db $out_dir/5_cts.odb
puts "cts stage took [stage_seconds $start] s"
