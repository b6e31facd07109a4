# ============================================================================
# scan_chains.tcl
# Scan chain stitching by placement
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------
# Inputs followed back through clock cells in functional mode
set clock_cell_inputs {
  sg13g2_slgcp_*  CLK
  sg13g2_mux2_*   A0
  sg13g2_buf_*    A
  sg13g2_inv_*    A
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set input  ""
    foreach {pattern pin} $::clock_cell_inputs {
      if {[string match $pattern $master]} {
        set input $pin
        break
      }
    }
    if {$input eq ""} {
      error "clock of [[$iterm getInst] getName] passes $master [$inst getName]"
    }
    set net [[$inst findITerm $input] getNet]
  }
  error "clock of [[$iterm getInst] getName] reaches no port"
}

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A synchronizer's first stage is kept right ahead of its second stage, so
# its output never feeds another chain member or a scan output.
proc scan_units {flops} {
  set by_name {}
  foreach flop $flops {
    dict set by_name [$flop getName] $flop
  }
  set units {}
  set taken {}
  foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $taken $name]} {
      continue
    }
    if {[regexp {^(.*)stage1(.*)$} $name -> head tail] && [dict exists $by_name ${head}stage2$tail]} {
      set partner [dict get $by_name ${head}stage2$tail]
      lappend units [list $flop $partner]
      dict set taken ${head}stage2$tail 1
    } elseif {[regexp {^(.*)stage2(.*)$} $name -> head tail] && [dict exists $by_name ${head}stage1$tail]} {
      continue
    } else {
      lappend units [list $flop]
    }
    dict set taken $name 1
  }
  return $units
}

# Serpentine over horizontal bands, east in even bands and west in odd
# ones. The band is in database units.
proc serpentine {units band} {
  set keyed {}
  foreach unit $units {
    lassign [inst_center [lindex $unit 0]] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Ordered units are cut into chains of equal flop count, pairs kept whole
proc split_units {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set chain {}
  set filled 0
  set index 0
  foreach unit $units {
    lappend chain {*}$unit
    incr filled [llength $unit]
    if {$index < $count - 1 && $filled >= round(($index + 1) * double($total) / $count)} {
      lappend chains $chain
      set chain {}
      incr index
    }
  }
  lappend chains $chain
  return $chains
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low. The tie goes, and the port takes the
# last flop's output.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && $old ne $net} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

proc stitch_chain {index flops} {
  set net [port_net "scan_in\[$index\]"]
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set net [output_net $flop Q]
  }
  drive_port "scan_out\[$index\]" $net
}

proc chain_length {index flops} {
  set block [ord::get_db_block]
  set points {}
  foreach bpin [[$block findBTerm "scan_in\[$index\]"] getBPins] {
    set box [$bpin getBBox]
    lappend points [list [$box xMin] [$box yMin]]
  }
  foreach flop $flops {
    lappend points [inst_center $flop]
  }
  foreach bpin [[$block findBTerm "scan_out\[$index\]"] getBPins] {
    set box [$bpin getBBox]
    lappend points [list [$box xMin] [$box yMin]]
  }
  set length 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  um $length
}
