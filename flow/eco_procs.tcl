# ============================================================================
# eco_procs.tcl
# Procedures shared by the repair stages after the tree
# ============================================================================

proc report_slack {label} {
  puts [format "%-8s setup %7.3f ns  hold %7.3f ns  tns %8.3f ns" $label \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
}

# ----------------------------------------------------------------------------
# Snapshot of connectivity and placement
# ----------------------------------------------------------------------------
# The nets whose pins change or move lose their wires, so that the router
# takes them afresh. Every other net keeps its routing.
proc net_pins {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

proc inst_places {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $result
}

proc touched_nets {pins_before places_before} {
  set block   [ord::get_db_block]
  set touched {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict for {name place} [inst_places] {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict keys $touched
}

# ----------------------------------------------------------------------------
# Edits on a routed database
# ----------------------------------------------------------------------------
# Nets whose pins change or move lose their wires, the global router takes
# them incrementally, and the detailed router connects them again.
proc begin_edit {} {
  set ::pins_before   [net_pins]
  set ::places_before [inst_places]
  remove_fillers
  routing_setup
  global_route -start_incremental
}

# Returns the number of rerouted nets
proc end_edit {stage} {
  set block [ord::get_db_block]
  macro_diodes
  detailed_placement
  check_placement

  set touched [touched_nets $::pins_before $::places_before]
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets rerouted: [llength $touched]"
  global_route -end_incremental -congestion_report_file $::report_dir/${stage}_congestion.rpt

  if {[llength $touched]} {
    set route_args [list -output_drc $::report_dir/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1]
    detailed_route {*}$route_args

    # Rerouted long nets can break the antenna rule again
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
      repair_antennas sg13g2_antennanp -iterations 1
      detailed_route {*}$route_args
    }
    check_antennas -report_file $::report_dir/${stage}_antennas.rpt
    if {![design_is_routed]} {
      error "nets are left unrouted after the ECO route"
    }
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement
  return [llength $touched]
}

# ----------------------------------------------------------------------------
# Antenna diodes at the macros
# ----------------------------------------------------------------------------
# The router's antenna check does not see the metal and gates inside a
# macro. Measured on the GDS, an SRAM's own wire takes up to 41% of the
# antenna limit of a gate behind one of its inputs, and the output drivers
# of a macro join its nets only on Metal2, the pin layer, so the gates that
# they drive see their lower wires with no diffusion. Each signal input of
# a macro therefore has a diode beside its pin, just outside the halo, and
# each cell input that a macro output drives has a diode beside its cell.
# Every edit of the netlist ends by giving a diode to whatever lacks one,
# such as a buffer that a repair put in front of a macro pin, before
# legalization; a diode that an edit leaves on another net stays. Returns
# the number of diodes added.
set ::macro_diode_cell  sg13g2_antennanp
# A diode counts as beside a macro pin within this distance (um) of the
# pin, which leaves room past the halo for a full row of pins, and beside a
# cell within the second one of the cell's origin
set ::macro_pin_reach   30.0
set ::macro_gate_reach  15.0

proc diode_near {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::macro_diode_cell} {
      continue
    }
    lassign [$inst getLocation] dx dy
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {abs($dx - $x) + abs($dy - $y) <= $reach * $dbu} {
      return 1
    }
  }
  return 0
}

proc new_macro_diode {net x y orient} {
  set block [ord::get_db_block]
  while {[$block findInst macro_diode_$::macro_diode_index] ne "NULL"} {
    incr ::macro_diode_index
  }
  set master [[ord::get_db] findMaster $::macro_diode_cell]
  set diode [odb::dbInst_create $block $master macro_diode_$::macro_diode_index]
  incr ::macro_diode_index
  [$diode findITerm A] connect $net
  $diode setLocation [expr {$x - [$master getWidth] / 2}] $y
  $diode setOrient $orient
  $diode setPlacementStatus PLACED
  return $diode
}

proc macro_diodes {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set halo  [expr {round((([info exists ::macro_halo] ? $::macro_halo : 10.0) + 0.5) * $dbu)}]
  set row   [[[ord::get_db] findMaster $::macro_diode_cell] getHeight]
  set pins  0
  set gates 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        # Beside the pin, on the far side of the halo of the edge it is on
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[diode_near $net $x $y $::macro_pin_reach]} {
          continue
        }
        set below [expr {$y - [$box yMin]}]
        set above [expr {[$box yMax] - $y}]
        set left  [expr {$x - [$box xMin]}]
        set right [expr {[$box xMax] - $x}]
        set edge  [lindex [lsort -integer -index 1 [list [list south $below] [list north $above] \
                                                      [list west $left] [list east $right]]] 0 0]
        switch $edge {
          south { set y [expr {[$box yMin] - $halo - $row}] }
          north { set y [expr {[$box yMax] + $halo}] }
          west  { set x [expr {[$box xMin] - $halo}] }
          east  { set x [expr {[$box xMax] + $halo}] }
        }
        new_macro_diode $net $x $y R0
        incr pins
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || [[$cell getMaster] isBlock]
              || [[$cell getMaster] getName] eq $::macro_diode_cell} {
            continue
          }
          lassign [$cell getLocation] x y
          if {[diode_near $net $x $y $::macro_gate_reach]} {
            continue
          }
          new_macro_diode $net $x $y [$cell getOrient]
          incr gates
        }
      }
    }
  }
  if {$pins + $gates} {
    global_connect
  }
  puts "macro diodes added: $pins beside macro inputs, $gates beside cells that macros drive"
  return [expr {$pins + $gates}]
}
set ::macro_diode_index 0

# ----------------------------------------------------------------------------
# Leaf buffers on long wires
# ----------------------------------------------------------------------------
# The clock tree stage stands each extra leaf buffer on its distant sinks,
# which leaves the whole wire in front of it. Extracted, such a wire of
# 0.4 pF gave the buffer 0.54 ns of delay. A leaf buffer whose input slew is
# over 0.15 ns at the slow corner moves halfway back to its driver, so that
# the wire is split in two.
set leaf_slew 0.15

proc long_leaf_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkleaf_* [$inst getName]] &&
        [get_property [get_pins [$inst getName]/A] slew_max] > $::leaf_slew} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc move_leaf_buffer {name} {
  set inst   [[ord::get_db_block] findInst $name]
  set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  set here   [$inst getLocation]
  set there  [$driver getLocation]
  $inst setLocation [expr {([lindex $here 0] + [lindex $there 0]) / 2}] \
    [expr {([lindex $here 1] + [lindex $there 1]) / 2}]
}

# ----------------------------------------------------------------------------
# Leaf buffers far from their registers
# ----------------------------------------------------------------------------
# Moved halfway back more than once, leaf buffers stood up to 400 um from
# their registers, with 280 ps of clock-pin slew at the typical corner. A
# leaf buffer whose registers see more than 0.18 ns at the slow corner goes
# back to within 60 um of their centroid, on the line towards its driver.
set sink_slew  0.18
set sink_reach 60.0

proc leaf_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc slow_leaf {inst} {
  foreach iterm [leaf_sinks $inst] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] > $::sink_slew} {
      return 1
    }
  }
  return 0
}

proc place_leaf {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set sinks [leaf_sinks $inst]
  foreach iterm $sinks {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  set reach  [dbu $::sink_reach]
  if {$length > $reach} {
    set x [expr {$x + ($driver_x - $x) * $reach / $length}]
    set y [expr {$y + ($driver_y - $y) * $reach / $length}]
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
}

proc slow_leaf_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {([string match clkleaf_* [$inst getName]] || [string match clkgroup_* [$inst getName]]) && [slow_leaf $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Clock balance on routed arrivals
# ----------------------------------------------------------------------------
# The trees are balanced on placement estimates. Routed, the sparse
# subtrees whose wires detour round the macro rows arrive up to 0.2 ns later
# than the rest, which took the insertion delay past its limit. A balance
# cell above registers that now arrive late is swapped for a faster one of
# the same set, largest subtree first. Arrivals here are midway between early
# and late, so the 2.7 ns insertion limit on the late arrival, less the 5%
# derate, is 2.57 ns. Loop registers scheduled at the mean keep within
# 0.10 ns of it. A cell goes only if no register below then arrives more than
# 0.35 ns before the mean, which keeps the spread under the 0.6 ns skew limit.
set balance_cells    {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set insertion_target 2.55
set late_window      0.20
set loop_window      0.10
set early_window     0.35

proc passes_clock {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
        $master eq "sg13g2_slgcp_1"}
}

# Timer and database spell escaped names differently
proc plain_name {name} {
  string map {\\ ""} $name
}

proc registers_below {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set name [plain_name "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {[dict exists $::register_limit $name]} {
        lappend pins $name
      } elseif {[passes_clock [$load getInst]]} {
        lappend pins {*}[registers_below [$load getInst]]
      }
    }
  }
  return $pins
}

# {excess earliest}: the largest excess of a register below over its own
# limit, and the earliest arrival below
proc timing_below {pins} {
  set excess   -1e9
  set earliest 1e9
  foreach name $pins {
    lassign [dict get $::register_limit $name] limit pin floor
    set time [pin_arrival $pin slow]
    set excess   [expr {max($excess, $time - $limit)}]
    set earliest [expr {min($earliest, $time - $floor)}]
  }
  list $excess $earliest
}

proc late_balance_cells {} {
  set loop_registers {}
  foreach row [read_schedule] {
    lassign $row pattern offset reason
    if {$offset == 0.0} {
      foreach pin [schedule_pins $pattern] {
        dict set loop_registers [plain_name [get_full_name $pin]] 1
      }
    }
  }
  set ::register_limit {}
  dict for {clock pins} [register_arrivals slow] {
    set average [mean [dict values $pins]]
    dict for {name time} $pins {
      set key    [plain_name $name]
      set window [expr {[dict exists $loop_registers $key] ? $::loop_window : $::late_window}]
      dict set ::register_limit $key [list [expr {min($::insertion_target, $average + $window)}] \
        [get_pins $name] [expr {$average - $::early_window}]]
    }
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbal_* [$inst getName]]} {
      continue
    }
    set pins [registers_below $inst]
    if {[llength $pins] && [lindex [timing_below $pins] 0] > 0.0} {
      lappend cells [list [llength $pins] [$inst getName] $pins]
    }
  }
  lsort -integer -decreasing -index 0 $cells
}

# The input net takes the loads of the cell, which goes
proc bypass_cell {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Faster cells of the set first. A cell that is already the fastest goes
# when the delay it adds is less than the room above the earliest register
# below it.
proc speed_up_balance {entry} {
  lassign $entry count name pins
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return
  }
  set index [lsearch $::balance_cells [[$inst getMaster] getName]]
  lassign [timing_below $pins] excess earliest
  if {$excess <= 0.0} {
    return
  }
  while {$index > 0 && $excess > 0.0} {
    incr index -1
    replace_cell $name [lindex $::balance_cells $index]
    lassign [timing_below $pins] excess earliest
  }
  set action [lindex $::balance_cells $index]
  if {$excess > 0.0} {
    set delay [expr {[pin_arrival [get_pins $name/X] slow] - [pin_arrival [get_pins $name/A] slow]}]
    if {$delay < $earliest} {
      bypass_cell $inst
      set action removed
      set excess [expr {$excess - $delay}]
    }
  }
  puts [format "%-22s %-22s %5d registers, %6.3f ns over their limits" \
    $name $action $count [expr {max(0.0, $excess)}]]
}

# ----------------------------------------------------------------------------
# Early registers
# ----------------------------------------------------------------------------
# Easing late subtrees leaves the spread to the earliest registers, whose
# leaves have short wires. Registers more than 0.50 ns before the latest
# register of their clock, or loop registers more than 0.10 ns before the
# mean, get a balance cell in front of them on their clock net. The cell
# is the fastest that brings them to within 0.45 ns of the latest (0.05 ns
# of the mean for loop registers) while none passes its late limit. A new
# net's wire is estimated until the next extraction, which can read it
# later, so the closing rounds repeat this and ease the cell again.
set early_spread 0.50
set early_loop   0.10
set early_aim    0.05

proc loop_registers {} {
  set found {}
  foreach row [read_schedule] {
    lassign $row pattern offset reason
    if {$offset == 0.0} {
      foreach pin [schedule_pins $pattern] {
        dict set found [plain_name [get_full_name $pin]] 1
      }
    }
  }
  return $found
}

# {net {{register target} ...}} of the early registers on each clock net
# whose driver passes the clock on. Gates and macros keep their nets.
proc early_registers {} {
  set loops  [loop_registers]
  set groups {}
  dict for {clock pins} [register_arrivals slow] {
    set average [mean [dict values $pins]]
    set latest  [tcl::mathfunc::max {*}[dict values $pins]]
    dict for {name time} $pins {
      if {[dict exists $loops [plain_name $name]]} {
        set early  [expr {$time < $average - $::early_loop}]
        set target [expr {$average - $::early_aim}]
      } else {
        set early  [expr {$time < $latest - $::early_spread}]
        set target [expr {$latest - $::early_spread + $::early_aim}]
      }
      if {!$early || ![dict exists $::register_limit [plain_name $name]]} {
        continue
      }
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      if {![passes_clock $driver] || [string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
        continue
      }
      dict lappend groups [$net getName] [list $name $target]
    }
  }
  return $groups
}

# {shortfall room}: how far the group's earliest register is from its
# target, and how much delay its latest register can still take
proc group_timing {group} {
  set shortfall -1e9
  set room       1e9
  foreach entry $group {
    lassign $entry name target
    lassign [dict get $::register_limit [plain_name $name]] limit pin floor
    set time      [pin_arrival $pin slow]
    set shortfall [expr {max($shortfall, $target - $time)}]
    set room      [expr {min($room, $limit - $time)}]
  }
  list $shortfall $room
}

# A buf_2 takes the group off its net, and a balance cell goes in front of
# it where the buffer alone falls short. Delay cells switch too slowly to
# drive clock pins (R15: 280 ps at the typical corner against 150 ps), so
# the registers always hang on the buffer. The buffer is no balance cell
# and stays when a later round eases the cell in front of it.
proc delay_early_group {net group} {
  lassign [group_timing $group] shortfall room
  if {$room <= 0.0} {
    puts [format "%-34s %3d registers, no room" $net [llength $group]]
    return
  }
  set pins {}
  foreach entry $group {
    lappend pins [get_pins [lindex $entry 0]]
  }
  set driver [[[[ord::get_db_block] findNet $net] getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set location [list [um $x] [um $y]]
  insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_2 -location $location \
    -buffer_name clkgroup_ -net_name clkgroup_net_
  set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
  lassign [group_timing $group] shortfall room
  if {$room < 0.0} {
    bypass_cell $buffer
    puts [format "%-34s %3d registers, no cell fits" $net [llength $group]]
    return
  }

  set chosen sg13g2_buf_2
  if {$shortfall > 0.0} {
    insert_buffer -load_pins [list [get_pins [$buffer getName]/A]] -buffer_cell [lindex $::balance_cells 0] \
      -location $location -buffer_name clkbal_ -net_name clkbal_net_
    set cell [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    set chosen ""
    foreach master $::balance_cells {
      replace_cell [$cell getName] $master
      lassign [group_timing $group] shortfall room
      if {$room < 0.0} {
        break
      }
      set chosen $master
      if {$shortfall <= 0.0} {
        break
      }
    }
    if {$chosen eq ""} {
      bypass_cell $cell
      set chosen sg13g2_buf_2
    } else {
      replace_cell [$cell getName] $chosen
      set chosen "sg13g2_buf_2 after $chosen"
    }
  }
  lassign [group_timing $group] shortfall room
  puts [format "%-34s %3d registers, %-36s %6.3f ns short of the aim" $net [llength $group] $chosen \
    [expr {max(0.0, $shortfall)}]]
}

# ----------------------------------------------------------------------------
# Schedule after routing
# ----------------------------------------------------------------------------
# Routing moves the arrival of the early SRAM clock pins. A pin that ends up
# earlier than its target gets delay cells on its own leaf net, one cell at
# a time, and a late pin loses some of them.
set schedule_tol 0.10
set delay_cells  {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc clock_means {} {
  set ::means {}
  dict for {clock pins} [register_arrivals slow] {
    dict set ::means $clock [mean [dict values $pins]]
  }
}

proc schedule_error {pin offset} {
  expr {[pin_arrival $pin slow] - [dict get $::means [clock_of_pin $pin]] - $offset}
}

# {pin offset} of every scheduled macro pin off its target by more than the
# tolerance, early or late. Only a late pin on its own delay cells can be
# hastened.
proc schedule_misses {side} {
  set found {}
  foreach row [read_schedule] {
    lassign $row pattern offset reason
    if {$offset >= 0.0} {
      continue
    }
    foreach pin [schedule_pins $pattern] {
      set error [schedule_error $pin $offset]
      if {$side eq "early" && $error < -$::schedule_tol} {
        lappend found [list $pin $offset]
      } elseif {$side eq "late" && $error > $::schedule_tol && [late_pin_cell $pin] ne ""} {
        lappend found [list $pin $offset]
      }
    }
  }
  return $found
}

# The cell that can hasten a late pin: a delay cell on its own leaf, or the
# balance cell right above the tap buffer that feeds it
proc late_pin_cell {pin} {
  set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  if {[string match clkskew_* [$driver getName]]} {
    return [$driver getName]
  }
  set input [$driver findITerm A]
  if {[string match clktap_* [$driver getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
    set above [[[$input getNet] getFirstOutput] getInst]
    if {[string match clkbal_* [$above getName]]} {
      return [$above getName]
    }
  }
  return ""
}

# A balance cell above a tap also clocks registers, so it is swapped for a
# faster one only while none of them then arrives before its floor
proc hasten_through_balance {name} {
  set inst   [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  set index  [lsearch $::balance_cells $master]
  if {$index <= 0} {
    return 0
  }
  replace_cell $name [lindex $::balance_cells [expr {$index - 1}]]
  set pins [registers_below $inst]
  if {[llength $pins] && [lindex [timing_below $pins] 1] < 0.0} {
    replace_cell $name $master
    return 0
  }
  return 1
}

# A pin that ends up late loses delay on its own leaf: each delay cell there
# is swapped for a faster one, and the fastest goes if the pin then stays
# within the tolerance. A pin whose tap hangs below a balance cell has that
# cell eased instead.
proc hasten_late_pin {pin offset} {
  set iterm [sta::sta_to_db_pin $pin]
  set error [schedule_error $pin $offset]
  while {$error > $::schedule_tol} {
    set name [late_pin_cell $pin]
    if {$name eq ""} {
      break
    }
    if {[string match clkbal_* $name]} {
      if {![hasten_through_balance $name]} {
        break
      }
      set error [schedule_error $pin $offset]
      continue
    }
    set driver [[ord::get_db_block] findInst $name]
    set index [lsearch $::delay_cells [[$driver getMaster] getName]]
    if {$index > 0} {
      replace_cell $name [lindex $::delay_cells [expr {$index - 1}]]
    } else {
      set delay [expr {[pin_arrival [get_pins $name/X] slow] - [pin_arrival [get_pins $name/A] slow]}]
      if {$error - $delay < -$::schedule_tol} {
        break
      }
      bypass_cell $driver
    }
    set error [schedule_error $pin $offset]
  }
  puts [format "%-40s %6.3f ns from its target" [get_full_name $pin] $error]
}

proc delay_early_pin {pin offset} {
  set iterm [sta::sta_to_db_pin $pin]
  set box   [[$iterm getInst] getBBox]
  lassign [list [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] \
    [[$iterm getBBox] yMin]] x y
  # Just off the macro edge that holds the pin
  if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
    set y [expr {[$box yMin] - [dbu 5.0]}]
  } else {
    set y [expr {[$box yMax] + [dbu 5.0]}]
  }
  set error [schedule_error $pin $offset]
  while {$error < -$::schedule_tol} {
    insert_buffer -load_pins [list $pin] -buffer_cell [lindex $::delay_cells 0] \
      -location [list [um $x] [um $y]] -buffer_name clkskew_ -net_name clkskew_net_
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set best_error 1e9
    foreach cell $::delay_cells {
      replace_cell [$buffer getName] $cell
      set trial [schedule_error $pin $offset]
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
  puts [format "%-40s %6.3f ns from its target" [get_full_name $pin] $error]
}

# ----------------------------------------------------------------------------
# Scan port buffers
# ----------------------------------------------------------------------------
# Chains are stitched after buffer_ports, so a scan input can reach its first
# flop directly and a scan output can share a functional net. Each such port
# gets a buffer beside its pin.
set port_cell sg13g2_buf_2

proc logic_pins {net direction} {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_antenna* [$master getName]]} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Hold repair can put a delay cell between a port and its buffer
proc is_buffer {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

proc port_point {bterm} {
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  list [um $x] [um $y]
}

proc unbuffered_scan_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {[string match scan_in* $name]} {
      set loads [logic_pins $net in]
      if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} {
        lappend found $bterm
      }
    } elseif {[string match scan_out* $name]} {
      set drivers [logic_pins $net out]
      if {[llength [logic_pins $net in]] || [llength $drivers] != 1 || ![is_buffer [lindex $drivers 0]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

proc buffer_port {bterm} {
  set name [$bterm getName]
  if {[string match scan_in* $name]} {
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::port_cell \
      -location [port_point $bterm] -buffer_name portbuf_ -net_name portbuf_net_
  } else {
    insert_buffer -load_pins [get_ports $name] -buffer_cell $::port_cell \
      -location [port_point $bterm] -buffer_name portbuf_ -net_name portbuf_net_
  }
}

# ----------------------------------------------------------------------------
# Drivers over the slew and capacitance limits
# ----------------------------------------------------------------------------
# repair_design leaves some weak drivers of long nets across a macro row over
# the limits (an o21ai_1 on 430 um read 4.2 ns of slew at the slow corner).
# A buffer or inverter there is sized up, and any other driver gets a strong
# buffer beside it that takes the whole net.
set upsized {
  sg13g2_buf_1 sg13g2_buf_4  sg13g2_buf_2 sg13g2_buf_4  sg13g2_buf_4 sg13g2_buf_8
  sg13g2_inv_1 sg13g2_inv_4  sg13g2_inv_2 sg13g2_inv_4  sg13g2_inv_4 sg13g2_inv_8
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
}
set drive_cell sg13g2_buf_8

proc limit_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -corner slow
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set slash [string last / $name]
    if {$slash < 0} {
      continue
    }
    # The timer's names leave out the escapes that the database keeps
    set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      error "limit_drivers: $name is over a limit, and the database has no instance $inst_name"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] [$net getName]
    }
  }
  return $drivers
}

# Beside a cell, or 5 um off the macro edge that holds the driving pin
proc driver_point {inst net} {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    return [list [um [$box xMax]] [um [$box yMin]]]
  }
  set pin [[[ord::get_db_block] findNet $net] getFirstOutput]
  set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  set y [[$pin getBBox] yMin]
  if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
    set y [expr {[$box yMin] - [dbu 5.0]}]
  } else {
    set y [expr {[$box yMax] + [dbu 5.0]}]
  }
  list [um $x] [um $y]
}

# Drivers on paths that miss setup whose output slew is over 0.6 ns at the
# slow corner. repair_timing could not rebuffer some of these extracted nets
# (RSZ-0075), and a 0.3 pF wire behind an o21ai_1 cost 3.6 ns.
set critical_slew 0.6

proc critical_drivers {} {
  set drivers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max $::setup_margin] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $::critical_slew} {
        continue
      }
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set drivers [[$iterm getInst] getName] [$net getName]
      }
    }
  }
  return $drivers
}

proc strengthen_drivers {drivers} {
  set count 0
  dict for {name net} $drivers {
    set inst   [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $::upsized $master]} {
      replace_cell $name [dict get $::upsized $master]
    } else {
      insert_buffer -net $net -buffer_cell $::drive_cell -location [driver_point $inst $net] \
        -buffer_name ecodrive_ -net_name ecodrive_net_
    }
    incr count
  }
  return $count
}
