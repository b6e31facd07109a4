# ============================================================================
# spare_procs.tcl
# Spare modules placed from the plan's table, inputs tied low
# ============================================================================
# The table (written by scripts/spare_plan.py) gives every spare and tie
# cell with its master, site, orientation and the tie net of each input.
# The spare stage places them exactly there on the flow's routed layout,
# and the routing of flow/eco_frozen.tcl connects the tie nets while every
# other net keeps its wires.

proc read_spare_table {file} {
  set cells {}
  set handle [open $file]
  set header ""
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {$header eq ""} {
      set header $fields
      if {[lrange $header 0 5] ne {name master x y orient pins}} {
        error "$file: header '$line', name master x y orient pins first expected"
      }
      continue
    }
    if {[llength $fields] != [llength $header]} {
      error "$file: unparsed line '$line'"
    }
    lappend cells $fields
  }
  close $handle
  if {![llength $cells]} {
    error "$file holds no cell"
  }
  return $cells
}

# The table was made from one database; a layout whose cells differ would
# get spares on sites that are no longer free
proc spare_table_source {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {(?n)^# ([0-9a-f]{16});} $text -> digest]} {
    error "$file names no source database"
  }
  return $digest
}

# ----------------------------------------------------------------------------
# Cells and tie nets
# ----------------------------------------------------------------------------
proc insert_spares {cells} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set nets  0
  foreach entry $cells {
    lassign $entry name master_name x y orient pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for $name"
    }
    if {[$block findInst $name] ne "NULL"} {
      error "$name is already in the layout"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach connection [split $pins ,] {
      lassign [split $connection =] pin net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        incr nets
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$master_name has no pin $pin ($name)"
      }
      $iterm connect $net
    }
  }
  puts "spare cells placed: [llength $cells], tie nets: $nets"
}

# Every spare cell must stand on the site that the plan gave it
proc check_spare_places {cells} {
  set block [ord::get_db_block]
  set moved {}
  foreach entry $cells {
    lassign $entry name master_name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$name is missing from the layout"
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      lappend moved "$name [$inst getLocation] [$inst getOrient]"
    }
  }
  if {[llength $moved]} {
    error "spare cells off their planned sites: [llength $moved] ([lrange $moved 0 5])"
  }
}

# The resizer and the tree builder must leave the spare gates and their
# ties alone. A spare flop stays free: a do-not-touch register stops the
# tree builder (ODB-0370) when a later change hangs it on a leaf.
proc mark_spares {cells} {
  set block [ord::get_db_block]
  set marked 0
  foreach entry $cells {
    lassign $entry name master_name
    if {[string match *_dff $name]} {
      continue
    }
    [$block findInst $name] setDoNotTouch 1
    incr marked
  }
  return $marked
}

proc spare_report {cells} {
  set counts {}
  foreach entry $cells {
    dict incr counts [lindex $entry 1]
  }
  set text "spare cells added: [llength $cells]\n"
  foreach master [lsort [dict keys $counts]] {
    append text [format "  %-24s %5d\n" $master [dict get $counts $master]]
  }
  return $text
}

# ----------------------------------------------------------------------------
# Freed nets, found through a bucket index
# ----------------------------------------------------------------------------
# hold_clock_wires (flow/grade_procs.tcl) frees a net whose Metal1 or Metal2
# wire or via lies within a micron of a changed cell, and tests each net
# against every changed cell's box. With the spares' 3,300 boxes that took
# hours, so the same test goes through boxes sorted into 20 um buckets.
set ::near_bucket 20000

proc near_index {boxes} {
  set index {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $::near_bucket}]} {$bx <= $x1 / $::near_bucket} {incr bx} {
      for {set by [expr {$y0 / $::near_bucket}]} {$by <= $y1 / $::near_bucket} {incr by} {
        dict lappend index "$bx $by" $box
      }
    }
  }
  return $index
}

proc near_boxes {shapes boxes} {
  set key "[llength $boxes] [lindex $boxes 0] [lindex $boxes end]"
  if {![info exists ::near_key] || $::near_key ne $key} {
    set ::near_key $key
    set ::near_index [near_index $boxes]
  }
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
    for {set bx [expr {$x0 / $::near_bucket}]} {$bx <= $x1 / $::near_bucket} {incr bx} {
      for {set by [expr {$y0 / $::near_bucket}]} {$by <= $y1 / $::near_bucket} {incr by} {
        if {![dict exists $::near_index "$bx $by"]} {
          continue
        }
        foreach box [dict get $::near_index "$bx $by"] {
          lassign $box bx0 by0 bx1 by1
          if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Route of the tie nets
# ----------------------------------------------------------------------------
# As end_frozen_edit (flow/eco_frozen.tcl), but the nets with a Metal1 or
# Metal2 wire or a via within a micron of a new cell are routed afresh with
# the tie nets, not only left free: held nets keep no routing guides, so a
# freed net that crossed a tie cell would keep its wire and short against
# the tie nets through every iteration (run record R26). The global
# router's incremental end routes a net again only when its pin positions
# changed since the start, so such a net loses its wire and one pin before
# the start and gets the pin back after it.
set ::opened_nets {}

proc spare_boxes {cells} {
  set db [ord::get_db]
  set boxes {}
  foreach entry $cells {
    lassign $entry name master_name x y
    set master [$db findMaster $master_name]
    lappend boxes [list [expr {$x - $::grade_halo}] [expr {$y - $::grade_halo}] \
                        [expr {$x + [$master getWidth] + $::grade_halo}] \
                        [expr {$y + [$master getHeight] + $::grade_halo}]]
  }
  return $boxes
}

proc nets_near {boxes} {
  set names {}
  foreach net [held_nets] {
    if {[near_boxes [wire_shapes [$net getWire]] $boxes]} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc open_nets {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # A do-not-touch cell's pin cannot be moved (ODB-0370), so its flag is
    # cleared meanwhile
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      set inst [$iterm getInst]
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      lappend ::opened_nets $iterm $net $touch
    }
  }
}

proc close_nets {} {
  foreach {iterm net touch} $::opened_nets {
    $iterm connect $net
    [$iterm getInst] setDoNotTouch $touch
  }
  set ::opened_nets {}
}

proc violation_nets {report} {
  set nets {}
  set count 0
  if {![file exists $report]} {
    error "the router wrote no violation report $report"
  }
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          dict set nets [string map {\\ ""} $name] 1
        }
      }
    }
  }
  close $handle
  list $count [dict keys $nets]
}

proc unrouted_nets {} {
  set bare {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend bare [$net getName]
    }
  }
  return $bare
}

# Should violations remain, the nets named in them are routed afresh the
# same way, at most three times more
proc spare_route {stage} {
  set block [ord::get_db_block]
  detailed_placement
  check_placement

  set touched [touched_nets $::pins_before $::places_before]
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets routed afresh: [llength $touched]"
  frozen_global_route -congestion_report_file $::report_dir/${stage}_congestion.rpt

  # Each route stops before the router's stubborn-tile iterations, the
  # first of which took over 40 minutes in R26
  set report $::report_dir/${stage}_drc.rpt
  set route_args [list -output_drc $report -drc_report_iter_step 5 -verbose 1 -droute_end_iter 6]
  frozen_route $route_args
  set again {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [violation_nets $report] count nets
    puts "route pass $pass: $count violations on [llength $nets] nets"
    if {!$count} {
      break
    }
    open_nets $nets
    global_route -start_incremental
    close_nets
    lappend again {*}$nets
    frozen_global_route
    frozen_route $route_args
  }
  lassign [violation_nets $report] count nets
  if {$count} {
    error "$count routing violations are left after the tie nets' route"
  }

  # A net routed afresh that breaks the antenna rule is routed once more,
  # twice at most, since the ECO adds no diode
  for {set round 1} {$round <= 3} {incr round} {
    set antenna_report $::report_dir/${stage}_antennas_$round.rpt
    if {![check_antennas -report_file $antenna_report]} {
      break
    }
    if {$round == 3} {
      error "the tie nets' route breaks the antenna rule, see $antenna_report"
    }
    set nets [lsort -unique [dict values [antenna_pins $antenna_report]]]
    puts "antenna round $round: [llength $nets] nets routed again ([join $nets { }])"
    open_nets $nets
    global_route -start_incremental
    close_nets
    lappend again {*}$nets
    frozen_global_route
    frozen_route $route_args
  }
  check_antennas -report_file $::report_dir/${stage}_antennas.rpt
  set again [lsort -unique $again]
  puts "nets routed again for violations: [llength $again] ([join $again { }])"
  set bare [unrouted_nets]
  if {[llength $bare]} {
    error "nets are left unrouted after the tie nets' route: [llength $bare] ([lrange $bare 0 20])"
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement
  return [llength [lsort -unique [concat $touched $again]]]
}
