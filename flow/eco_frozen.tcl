# ============================================================================
# eco_frozen.tcl
# Start cells of a functional ECO, locked while it works
# ============================================================================

# The database escapes the brackets of names read from Verilog
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

proc find_bterm {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  }
  return $bterm
}

# Placement status and the do-not-touch flag of every cell but fill, so
# that a functional ECO can lock them while it places and sizes only its own
# cells, and give them back afterwards. The flag is only kept: the resizer
# cannot buffer a net with a do-not-touch pin (RSZ-3006 stopped a round),
# so the repairs below are the ECO's own and never resize a start cell.
proc start_cells {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      dict set result [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    }
  }
  return $result
}

proc freeze_start_cells {cells} {
  dict for {name state} $cells {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_start_cells {cells} {
  dict for {name state} $cells {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      lassign $state status touch
      $inst setDoNotTouch $touch
      $inst setPlacementStatus $status
    }
  }
}

# The start cells as a file, one cell a line with its state
proc write_start_cells {cells file} {
  set handle [open $file w]
  dict for {name state} $cells {
    puts $handle [list $name {*}$state]
  }
  close $handle
}

proc read_start_cells {file} {
  set cells {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 3} {
      dict set cells [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $handle
  return $cells
}

# ----------------------------------------------------------------------------
# End of a frozen edit
# ----------------------------------------------------------------------------
# As end_edit of eco_procs.tcl, with one difference: the router's antenna
# repair crashed in an ECO session (signal 11 in
# RepairAntennas::setDiodeLoc, after cells were removed), so each pin that
# check_antennas reports gets a diode of its own beside its cell, placed
# by the legalizer with the start cells locked, and the net is routed again.
proc antenna_pins {file} {
  set pins {}
  set net ""
  set pin ""
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match "*(VIOLATED)*" $line] && $pin ne ""} {
      dict set pins $pin $net
    }
  }
  close $handle
  return $pins
}

proc add_diode {pin index} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set inst  [find_inst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "antenna pin $pin is not in the layout"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  set net   [$iterm getNet]
  while {[$block findInst eco_diode_$index] ne "NULL"} {
    incr index
  }
  set ::diode_index [expr {$index + 1}]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] eco_diode_$index]
  [$diode findITerm A] connect $net
  $diode setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
  $diode setOrient [$inst getOrient]
  $diode setPlacementStatus PLACED
  return $net
}

# A timing ECO holds every clock net's wires while it routes
# (hold_clock_wires, flow/grade_procs.tcl) and gives them back before the
# antenna check; the functional ECO of release 1.1 does not hold them
proc frozen_route {route_args} {
  set hold [expr {[info exists ::hold_clocks] && $::hold_clocks}]
  if {$hold} {
    # The router writes back an access point for every pin of a net that it
    # does not count as a supply, and finds none on a held net's pins
    # (DRT-0300). So the access points are computed while every net is
    # regular, and the route reuses them.
    pin_access
    hold_clock_wires
    detailed_route {*}$route_args -no_pin_access
    release_clock_wires
  } else {
    detailed_route {*}$route_args
  }
}

# The global router's incremental end destroys the wires of nets that it
# routes again besides those whose pins changed: 67 more in the grade's
# repair (R23), which the detailed router then routed afresh. A timing ECO
# keeps every wire off its nets meanwhile and puts it back afterwards; the
# functional ECO of release 1.1 does not.
proc frozen_global_route {args} {
  set hold [expr {[info exists ::hold_clocks] && $::hold_clocks}]
  set kept {}
  if {$hold} {
    foreach net [[ord::get_db_block] getNets] {
      set wire [$net getWire]
      if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        $wire detach
        lappend kept $net $wire
      }
    }
  }
  global_route -end_incremental {*}$args
  if {$hold} {
    set replaced 0
    foreach {net wire} $kept {
      set new [$net getWire]
      if {$new ne "NULL"} {
        odb::dbWire_destroy $new
        incr replaced
      }
      $wire attach $net
    }
    puts "wires kept through the global route's end: [expr {[llength $kept] / 2}] ($replaced replaced)"
  }
}

proc end_frozen_edit {stage} {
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
  frozen_global_route -congestion_report_file $::report_dir/${stage}_congestion.rpt

  set route_args [list -output_drc $::report_dir/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1]
  set diodes 0
  if {[llength $touched]} {
    frozen_route $route_args
    for {set round 1} {$round <= 3} {incr round} {
      set report $::report_dir/${stage}_antennas_$round.rpt
      if {![check_antennas -report_file $report]} {
        break
      }
      set pins [antenna_pins $report]
      puts "antenna round $round: [dict size $pins] pins get a diode"
      global_route -start_incremental
      set nets {}
      dict for {pin name} $pins {
        dict set nets [[add_diode $pin $::diode_index] getName] 1
        incr diodes
      }
      global_connect
      detailed_placement
      check_placement
      foreach name [dict keys $nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      frozen_global_route
      frozen_route $route_args
    }
    check_antennas -report_file $::report_dir/${stage}_antennas.rpt
    if {![design_is_routed]} {
      error "nets are left unrouted after the ECO route"
    }
  }
  puts "antenna diodes added: $diodes"
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement
  return [llength $touched]
}
set ::diode_index 0

# ----------------------------------------------------------------------------
# Repairs that leave every start cell in place and size
# ----------------------------------------------------------------------------
# A driver over a limit, or a weak one on a path that misses setup: a cell
# of the ECO is sized up where a stronger twin exists, and any other gets a
# strong buffer beside it that takes the whole net (eco_procs.tcl).
set ::twin_sizes {
  sg13g2_a21o_1 sg13g2_a21o_2  sg13g2_a21oi_1 sg13g2_a21oi_2  sg13g2_and2_1 sg13g2_and2_2
  sg13g2_and3_1 sg13g2_and3_2  sg13g2_and4_1 sg13g2_and4_2  sg13g2_nand2_1 sg13g2_nand2_2
  sg13g2_nand2b_1 sg13g2_nand2b_2  sg13g2_nor2_1 sg13g2_nor2_2  sg13g2_nor2b_1 sg13g2_nor2b_2
  sg13g2_nor3_1 sg13g2_nor3_2  sg13g2_nor4_1 sg13g2_nor4_2  sg13g2_or2_1 sg13g2_or2_2
  sg13g2_or3_1 sg13g2_or3_2  sg13g2_or4_1 sg13g2_or4_2  sg13g2_mux2_1 sg13g2_mux2_2
  sg13g2_buf_1 sg13g2_buf_4  sg13g2_buf_2 sg13g2_buf_4  sg13g2_buf_4 sg13g2_buf_8
  sg13g2_inv_1 sg13g2_inv_4  sg13g2_inv_2 sg13g2_inv_4  sg13g2_inv_4 sg13g2_inv_8
}

# A buffer beside the driver left long nets long where the locked cells
# around gave no room and the legalizer moved it away, and a strong driver
# with a long wire gained another strong buffer beside it in every round.
# So the buffer stands halfway between the driver and the middle of its
# loads, and takes the far half of the wire.
proc strengthen_frozen {drivers start_cells} {
  set count 0
  dict for {name net} $drivers {
    set inst   [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {![dict exists $start_cells $name] && [dict exists $::twin_sizes $master]} {
      replace_cell $name [dict get $::twin_sizes $master]
    } elseif {![dict exists $start_cells $name] && $master eq $::drive_cell} {
      split_far_loads $inst $net
    } else {
      insert_buffer -net $net -buffer_cell $::drive_cell -location [halfway_point $inst $net] \
        -buffer_name ecofix_ -net_name ecofix_net_
    }
    incr count
  }
  return $count
}

# A strong buffer of the ECO whose net is still over a limit has loads on
# several sides: the half of its loads farther from it, along the axis of
# their larger spread, goes behind another strong buffer at their middle
proc split_far_loads {inst net_name} {
  set net  [[ord::get_db_block] findNet $net_name]
  set box  [$inst getBBox]
  set x0   [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y0   [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load [[$iterm getInst] getBBox]
      set x [expr {([$load xMin] + [$load xMax]) / 2.0}]
      set y [expr {([$load yMin] + [$load yMax]) / 2.0}]
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y \
                       [expr {abs($x - $x0) + abs($y - $y0)}]]
    }
  }
  if {[llength $loads] < 2} {
    insert_buffer -net $net_name -buffer_cell $::drive_cell -location [halfway_point $inst $net_name] \
      -buffer_name ecofix_ -net_name ecofix_net_
    return
  }
  set far [lrange [lsort -real -decreasing -index 3 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
  set xs 0.0
  set ys 0.0
  set pins {}
  foreach load $far {
    lassign $load pin x y
    lappend pins [get_pins $pin]
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set n [llength $far]
  insert_buffer -load_pins $pins -buffer_cell $::drive_cell \
    -location [list [um [expr {round($xs / $n)}]] [um [expr {round($ys / $n)}]]] \
    -buffer_name ecofix_ -net_name ecofix_net_
}

proc halfway_point {inst net_name} {
  set net  [[ord::get_db_block] findNet $net_name]
  set box  [$inst getBBox]
  set x0   [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y0   [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set xs   0.0
  set ys   0.0
  set n    0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load [[$iterm getInst] getBBox]
      set xs [expr {$xs + ([$load xMin] + [$load xMax]) / 2.0}]
      set ys [expr {$ys + ([$load yMin] + [$load yMax]) / 2.0}]
      incr n
    }
  }
  if {!$n} {
    return [driver_point $inst $net_name]
  }
  list [um [expr {round(($x0 + $xs / $n) / 2.0)}]] [um [expr {round(($y0 + $ys / $n) / 2.0)}]]
}

# Drivers on paths that miss setup by more than the margin: ECO cells of
# size 1, and any driver whose output slew is over the critical slew
proc setup_drivers {start_cells margin} {
  set drivers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set net  [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {(![dict exists $start_cells $name] && [dict exists $::twin_sizes $master]) ||
          [get_property $pin slew_max] >= $::critical_slew} {
        dict set drivers $name [$net getName]
      }
    }
  }
  return $drivers
}

# Hold misses: a delay cell in front of each failing endpoint, as the
# release's rounds mend the last few (insert_buffer -load_pins)
proc hold_buffers {margin} {
  set count 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set pin [[$path_end path] pin]
    insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_dlygate4sd1_1 \
      -buffer_name ecohold_ -net_name ecohold_net_
    incr count
  }
  return $count
}

# Drivers whose cell or net belongs to the ECO: estimates on placement read
# the release's own nets differently from their extraction, so a pass on
# placement judges only the ECO's side
proc eco_side {drivers start_cells} {
  set result {}
  dict for {name net_name} $drivers {
    set net [[ord::get_db_block] findNet $net_name]
    set mine [expr {![dict exists $start_cells $name]}]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![dict exists $start_cells [[$iterm getInst] getName]]} {
          set mine 1
        }
      }
    }
    if {$mine} {
      dict set result $name $net_name
    }
  }
  return $result
}

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------
# The patch's cells read nets of release 1.0 whose other loads it removed,
# so such a net can end with twenty new loads on one driver; the Liberty
# fanout limit of 8 binds (antenna diodes do not count). The ECO's loads of
# such a net go behind buffers in groups of at most 8, by position, and the
# start loads stay where they are.
set ::max_fanout 8

proc fanout_buffers {start_cells} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set start_loads 0
    set eco_loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      if {[dict exists $start_cells [$inst getName]]} {
        incr start_loads
      } else {
        set box [$inst getBBox]
        lappend eco_loads [list [$inst getName]/[[$iterm getMTerm] getName] \
                             [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set loads [expr {$start_loads + [llength $eco_loads] + [llength [$net getBTerms]]}]
    if {$loads <= $::max_fanout || ![llength $eco_loads]} {
      continue
    }
    set groups [expr {([llength $eco_loads] + $::max_fanout - 1) / $::max_fanout}]
    if {$start_loads + [llength [$net getBTerms]] + $groups > $::max_fanout} {
      error "net [$net getName] keeps $start_loads start loads and needs $groups buffers, over the fanout limit"
    }
    set eco_loads [lsort -real -index 1 $eco_loads]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $eco_loads [expr {$group * $::max_fanout}] [expr {($group + 1) * $::max_fanout - 1}]]
      set xs 0
      set ys 0
      set pins {}
      foreach member $members {
        lassign $member pin x y
        lappend pins [get_pins $pin]
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
      set n [llength $members]
      insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_4 \
        -location [list [um [expr {$xs / $n}]] [um [expr {$ys / $n}]]] \
        -buffer_name ecofan_ -net_name ecofan_net_
      incr count
    }
  }
  return $count
}

# Nets over the fanout limit, for the closing rounds' findings. Only a cell
# output has the limit: an input port such as test_mode has none.
proc fanout_misses {} {
  set misses 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads > $::max_fanout} {
      incr misses
    }
  }
  return $misses
}

# Drivers over the slew and capacitance limits at the slow corner, as
# limit_drivers of eco_procs.tcl finds them, with names that hold brackets
# found too: the timer prints u_ingest.ram_whole[1]_reg/Q, which the
# database names u_ingest.ram_whole\[1\]_reg, so limit_drivers skipped such
# a register and sign-off found its net at 317 fF
proc frozen_limit_drivers {} {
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
    set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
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
