# ============================================================================
# grade_procs.tcl
# Sizing in place and held clock wires, for the timing ECO of a faster grade
# ============================================================================
# The 128 MHz grade is a timing ECO on release 1.1's routed database. Its
# repair sizes the cells on the failing paths where the larger cell fits in
# the row without moving (cells_moved stays 0), buffers a weak driver only
# where no size serves, and routes the changed nets while every clock net
# keeps the wires it had.

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
# The next size of each cell that the repair may take. Clock tree cells,
# clock gates and macros never change, and neither do registers: a
# register of another size has its clock pin elsewhere, so its leaf net
# would be routed again, and the tree's wires stay as in release 1.1.
set ::grade_sizes {
  sg13g2_buf_1 sg13g2_buf_2  sg13g2_buf_2 sg13g2_buf_4  sg13g2_buf_4 sg13g2_buf_8
  sg13g2_inv_1 sg13g2_inv_2  sg13g2_inv_2 sg13g2_inv_4  sg13g2_inv_4 sg13g2_inv_8
  sg13g2_a21o_1 sg13g2_a21o_2  sg13g2_a21oi_1 sg13g2_a21oi_2  sg13g2_and2_1 sg13g2_and2_2
  sg13g2_and3_1 sg13g2_and3_2  sg13g2_and4_1 sg13g2_and4_2  sg13g2_mux2_1 sg13g2_mux2_2
  sg13g2_nand2_1 sg13g2_nand2_2  sg13g2_nand2b_1 sg13g2_nand2b_2  sg13g2_nor2_1 sg13g2_nor2_2
  sg13g2_nor2b_1 sg13g2_nor2b_2  sg13g2_nor3_1 sg13g2_nor3_2  sg13g2_nor4_1 sg13g2_nor4_2
  sg13g2_or2_1 sg13g2_or2_2  sg13g2_or3_1 sg13g2_or3_2  sg13g2_or4_1 sg13g2_or4_2
}

# The limits that sizing may not break at the slow corner, 10% inside the
# cells' own as in release 1.1's closing rounds
set ::grade_slew_limit 2.25

# ----------------------------------------------------------------------------
# Room in the row
# ----------------------------------------------------------------------------
# With the fillers removed, a cell can grow to the right up to its
# neighbour in the row and the row's end. Every cell is one row high.
proc grade_row_index {} {
  set ::grade_rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend ::grade_rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set ::grade_macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::grade_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::grade_row_ends {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend ::grade_row_ends [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc grade_fits {inst master} {
  set box   [$inst getBBox]
  set width [[[ord::get_db] findMaster $master] getWidth]
  set x0    [$box xMin]
  set x1    [expr {$x0 + $width}]
  set y     [$box yMin]
  set inside 0
  foreach span [expr {[dict exists $::grade_row_ends $y] ? [dict get $::grade_row_ends $y] : {}}] {
    lassign $span row_x0 row_x1
    if {$x0 >= $row_x0 && $x1 <= $row_x1} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach other [dict get $::grade_rows $y] {
    lassign $other other_x0 other_x1 name
    if {$name ne [$inst getName] && $other_x0 < $x1 && $other_x1 > $x0} {
      return 0
    }
  }
  # Macros stand outside the rows
  foreach mbox $::grade_macros {
    lassign $mbox mx0 my0 mx1 my1
    if {$mx0 < $x1 && $mx1 > $x0 && $my0 < $y + [$box getDY] && $my1 > $y} {
      return 0
    }
  }
  return 1
}

proc grade_resize {inst master} {
  set box [$inst getBBox]
  set y   [$box yMin]
  replace_cell [$inst getName] $master
  set spans {}
  foreach other [dict get $::grade_rows $y] {
    if {[lindex $other 2] eq [$inst getName]} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax] [$inst getName]]
    } else {
      lappend spans $other
    }
  }
  dict set ::grade_rows $y $spans
}

# ----------------------------------------------------------------------------
# Greedy sizing on the failing paths
# ----------------------------------------------------------------------------
# Each cell on a path within the margin that has a next size and room for
# it is tried at that size on the extracted parasitics (a size change keeps
# the nets' wires). It keeps the size if the endpoints' shortfall against
# the margin shrinks by more than a picosecond, no hold slack falls below
# the lesser of its value before and the hold margin, and no input of the
# cell goes over the slew limit. Passes repeat while a size was kept.
proc grade_endpoints {margin} {
  set pins {}
  foreach end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                 -slack_max $margin] {
    lappend pins [get_full_name [get_property $end endpoint]]
  }
  return $pins
}

proc grade_shortfall {pins margin} {
  set sum 0.0
  foreach pin $pins {
    set slack [get_property [get_pins $pin] slack_max]
    set sum [expr {$sum + max(0.0, $margin - $slack)}]
  }
  return $sum
}

# Cells on the worst path to each endpoint, in path order, that may grow
proc grade_path_cells {pins} {
  set cells {}
  foreach pin $pins {
    foreach end [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1] {
      foreach path_pin [[$end path] pins] {
        if {[get_property $path_pin direction] ne "output"} {
          continue
        }
        if {[catch {sta::sta_to_db_pin $path_pin} iterm] || $iterm eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $::grade_sizes [[$inst getMaster] getName]]} {
          dict set cells [$inst getName] 1
        }
      }
    }
  }
  dict keys $cells
}

proc grade_inputs_ok {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" ||
        [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [get_pins "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] > $::grade_slew_limit} {
      return 0
    }
  }
  return 1
}

# Returns the list of {cell from to} kept
proc grade_size_paths {margin hold_margin {passes 6}} {
  set kept {}
  set hold_floor [expr {min([worst_slack -min], $hold_margin)}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set pins [grade_endpoints $margin]
    if {![llength $pins]} {
      break
    }
    set before [grade_shortfall $pins $margin]
    set changed 0
    foreach name [grade_path_cells $pins] {
      set inst [[ord::get_db_block] findInst $name]
      set from [[$inst getMaster] getName]
      if {![dict exists $::grade_sizes $from]} {
        continue
      }
      set to [dict get $::grade_sizes $from]
      if {![grade_fits $inst $to]} {
        puts [format "  %-40s %-18s no room for %s" $name $from $to]
        continue
      }
      grade_resize $inst $to
      set after [grade_shortfall $pins $margin]
      if {$after < $before - 0.001 && [worst_slack -min] >= $hold_floor && [grade_inputs_ok $inst]} {
        puts [format "  %-40s %-18s -> %-18s shortfall %7.3f -> %7.3f ns" $name $from $to $before $after]
        lappend kept [list $name $from $to]
        set before $after
        incr changed
      } else {
        grade_resize $inst $from
      }
    }
    puts [format "sizing pass %d: %d cells sized, %d endpoints within %.3f ns, shortfall %.3f ns, setup %.3f ns" \
      $pass $changed [llength $pins] $margin $before [worst_slack -max]]
    if {!$changed} {
      break
    }
  }
  # A cell sized in several passes is one resize from its start master
  set first {}
  set last {}
  foreach entry $kept {
    lassign $entry name from to
    if {![dict exists $first $name]} {
      dict set first $name $from
    }
    dict set last $name $to
  }
  set result {}
  dict for {name from} $first {
    lappend result [list $name $from [dict get $last $name]]
  }
  return $result
}

# ----------------------------------------------------------------------------
# Weak drivers that no size serves
# ----------------------------------------------------------------------------
# A driver on a path still within the margin whose output slew is over the
# grade's weak slew at the slow corner, with no next size or no room for
# it, gets an sg13g2_buf_4 beside it that takes the whole net, so that the
# weak gate drives only the buffer's input. A buffer halfway to the loads
# (eco_frozen.tcl's strengthen_frozen) left the gate half the wire: on the
# control-store path of the grade's first try, three such buffers gained
# 0.11 ns where the plan expected 0.3 to 0.5.
set ::grade_weak_slew   0.45
set ::grade_buffer_cell sg13g2_buf_4

proc grade_weak_drivers {margin} {
  set drivers {}
  foreach pin [grade_endpoints $margin] {
    foreach end [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1] {
      foreach path_pin [[$end path] pins] {
        if {[get_property $path_pin direction] ne "output" || [get_property $path_pin slew_max] < $::grade_weak_slew} {
          continue
        }
        if {[catch {sta::sta_to_db_pin $path_pin} iterm] || $iterm eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[dict exists $::grade_sizes $master] && [grade_fits $inst [dict get $::grade_sizes $master]]} {
          continue
        }
        dict set drivers [$inst getName] [$net getName]
      }
    }
  }
  return $drivers
}

proc grade_buffer_drivers {drivers} {
  set count 0
  dict for {name net} $drivers {
    set inst [[ord::get_db_block] findInst $name]
    insert_buffer -net $net -buffer_cell $::grade_buffer_cell -location [driver_point $inst $net] \
      -buffer_name gradefix_ -net_name gradefix_net_
    set buffer [[[[ord::get_db_block] findNet $net] getFirstOutput] getInst]
    puts [format "  %-40s %-18s buffered by %s: %s" $name [[$inst getMaster] getName] [$buffer getName] $net]
    lappend ::grade_new_buffers [list [$buffer getName] $name]
    incr count
  }
  return $count
}
set ::grade_new_buffers {}

# ----------------------------------------------------------------------------
# New buffers clear of the clock wires
# ----------------------------------------------------------------------------
# A clock wire on Metal1 or Metal2 over a new cell's pins has to move (the
# router rerouted a clock leaf net over the buffer beside eco_10, R23). So
# each new buffer goes to the free sites nearest its driver, within 40 um
# and three rows, whose cell box with a micron to spare meets no clock
# shape on Metal1 or Metal2 and no via of a clock net. The legalizer keeps
# a cell that is already legal.
proc clock_shapes {} {
  set shapes {}
  foreach net [clock_nets] {
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "rect"} {
        lassign $shape kind layer x0 y0 x1 y1
        if {$layer in {Metal1 Metal2}} {
          lappend shapes [list $x0 $y0 $x1 $y1]
        }
      } else {
        lassign $shape kind via x y
        lappend shapes [list $x $y $x $y]
      }
    }
  }
  return $shapes
}

proc clear_of {shapes x0 y0 x1 y1} {
  foreach shape $shapes {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0} {
      return 0
    }
  }
  return 1
}

proc place_clear_of_clocks {} {
  if {![llength $::grade_new_buffers]} {
    return
  }
  set block  [ord::get_db_block]
  set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
  set halo   $::grade_halo
  set shapes [clock_shapes]
  # Every placed cell but the new buffers, by row
  set rows {}
  set new {}
  foreach entry $::grade_new_buffers {
    dict set new [lindex $entry 0] 1
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $new [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  foreach entry $::grade_new_buffers {
    lassign $entry name driver_name
    set buffer [$block findInst $name]
    set driver [$block findInst $driver_name]
    set width  [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set dbox   [$driver getBBox]
    set best {}
    foreach y [dict keys $row_spans] {
      if {abs($y - [$dbox yMin]) > 3 * $height} {
        continue
      }
      foreach span [dict get $row_spans $y] {
        lassign $span row_x0 row_x1 orient
        set from [expr {max($row_x0, [$dbox xMin] - 40000)}]
        set from [expr {$row_x0 + (($from - $row_x0 + $site_w - 1) / $site_w) * $site_w}]
        for {set x $from} {$x + $width <= min($row_x1, [$dbox xMax] + 40000)} {incr x $site_w} {
          set cost [expr {abs($x - [$dbox xMax]) + abs($y - [$dbox yMin])}]
          if {[llength $best] && $cost >= [lindex $best 0]} {
            continue
          }
          set free 1
          foreach cell [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
            if {[lindex $cell 0] < $x + $width && [lindex $cell 1] > $x} {
              set free 0
              break
            }
          }
          if {$free && [clear_of $shapes [expr {$x - $halo}] [expr {$y - $halo}] \
                          [expr {$x + $width + $halo}] [expr {$y + $height + $halo}]]} {
            set best [list $cost $x $y $orient]
          }
        }
      }
    }
    if {![llength $best]} {
      puts "  $name: no site clear of clock wires near $driver_name, left to the legalizer"
      continue
    }
    lassign $best cost x y orient
    $buffer setLocation $x $y
    $buffer setOrient $orient
    $buffer setPlacementStatus PLACED
    dict lappend rows $y [list $x [expr {$x + $width}]]
    puts [format "  %-16s at %.2f %.2f um, clear of clock wires, %.1f um from %s" $name \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$cost / 1000.0}] $driver_name]
  }
  set ::grade_new_buffers {}
}

# ----------------------------------------------------------------------------
# Clock nets held in routing
# ----------------------------------------------------------------------------
# The detailed router rips up and reroutes neighbours of the nets that it
# routes, clock nets too (release 1.1's ECO changed the wires of 13 clock
# nets whose pins stayed). While the changed nets are routed, every clock
# net's wire is detached and its shapes stand as special wires of the net,
# which the router keeps as they are; afterwards the special wires go and
# the original wire is attached again. The held nets lose their routing
# guides, which only the router reads.
proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# The nets held while the grade routes: every net that keeps its wire, so
# that only the nets whose pins changed (their wires destroyed) are routed,
# except those with a wire on Metal1 or Metal2, or a via, within a micron
# of a cell that changed (sized, added or moved): a grown or new cell's
# pins can lie under such a wire, and the router must move it. Holding the
# clock nets alone let the router rip up and route again 102 nets for the
# 20 that the repair changed; holding every net left it 8 shorts under the
# sized buffers' new pins that it could not clear (R23).
set ::grade_halo 1000

proc changed_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[string match sg13g2_fill_* [lindex $place 0]]} {
      continue
    }
    if {![dict exists $::places_before $name] || [dict get $::places_before $name] ne $place} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $::grade_halo}] [expr {[$box yMin] - $::grade_halo}] \
                          [expr {[$box xMax] + $::grade_halo}] [expr {[$box yMax] + $::grade_halo}]]
    }
  }
  return $boxes
}

proc near_boxes {shapes boxes} {
  foreach shape $shapes {
    if {[lindex $shape 0] eq "rect"} {
      lassign $shape kind layer x0 y0 x1 y1
      if {$layer ni {Metal1 Metal2}} {
        continue
      }
    } else {
      lassign $shape kind via x y
      set x0 $x; set x1 $x; set y0 $y; set y1 $y
    }
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
        return 1
      }
    }
  }
  return 0
}

proc held_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# The shapes of a net's wire, one line each, in order
proc wire_shapes {wire} {
  set shapes {}
  set itr   [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set s [$shape cget -shape]
      set box [$s getBox]
      if {[$s isVia]} {
        set via [$s getTechVia]
        if {$via ne "NULL"} {
          lassign [$s getViaXY] x y
          lappend shapes [list techvia [$via getName] $x $y]
        } else {
          lassign [$s getViaXY] x y
          lappend shapes [list via [[$s getVia] getName] $x $y]
        }
      } else {
        lappend shapes [list rect [[$s getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc hold_clock_wires {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set ::held_clock_wires {}
  set boxes [changed_boxes]
  set freed {}
  set bare {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend bare [$net getName]
    }
  }
  puts "nets to route (no wire): [llength $bare] ([join $bare { }])"
  foreach net [held_nets] {
    set wire [$net getWire]
    set shapes [wire_shapes $wire]
    if {[near_boxes $shapes $boxes]} {
      lappend freed [$net getName]
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      switch [lindex $shape 0] {
        rect {
          # The router reads a special rectangle as a path along its
          # longer side and extends it by half its width at both ends
          # (seen as 0.1 um too long on Metal2), so a segment is given
          # from centre to centre of its end squares
          lassign $shape kind layer x0 y0 x1 y1
          set dx [expr {$x1 - $x0}]
          set dy [expr {$y1 - $y0}]
          if {$dx > $dy} {
            set x0 [expr {$x0 + $dy / 2}]
            set x1 [expr {$x1 - $dy / 2}]
          } elseif {$dy > $dx} {
            set y0 [expr {$y0 + $dx / 2}]
            set y1 [expr {$y1 - $dx / 2}]
          }
          odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
        }
        techvia {
          lassign $shape kind via x y
          odb::dbSBox_create $swire [$tech findVia $via] $x $y NONE
        }
        via {
          lassign $shape kind via x y
          odb::dbSBox_create $swire [$block findVia $via] $x $y NONE
        }
      }
    }
    # The router reads no guide of a special net (DRT-0218), and a held net
    # is not routed again, so its guides go
    $net clearGuides
    $wire detach
    $net setSpecial
    dict set ::held_clock_wires [$net getName] [list $wire [llength $shapes]]
  }
  puts "nets held: [dict size $::held_clock_wires]; left free beside [llength $boxes] changed cells:\
    [llength $freed] ([join $freed { }])"
}

proc release_clock_wires {} {
  set block [ord::get_db_block]
  set count 0
  set rewritten 0
  set rewired {}
  dict for {name entry} $::held_clock_wires {
    lassign $entry wire shapes
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    # The router writes a wire back for a few held nets. One with the held
    # shapes, or none, gives way to the original; any other is the router's
    # new routing of the net and stays, and the clock-wire report counts it.
    set new [$net getWire]
    if {$new ne "NULL"} {
      if {[llength [wire_shapes $new]] && [wire_shapes $new] ne [wire_shapes $wire]} {
        odb::dbWire_destroy $wire
        lappend rewired $name
        continue
      }
      odb::dbWire_destroy $new
      incr rewritten
    }
    $wire attach $net
    incr count
  }
  set ::held_clock_wires {}
  puts "nets released: $count with their wires ($rewritten written back unchanged by the router),\
    [llength $rewired] routed again: [join $rewired { }]"
}
