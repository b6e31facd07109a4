# ============================================================================
# clocks.tcl
# Skew schedule, clock arrivals and the clock report
# ============================================================================

set schedule_file [file join [file dirname [info script]] clock_schedule.tsv]

# ----------------------------------------------------------------------------
# Schedule table
# ----------------------------------------------------------------------------
# Rows of {pattern offset_ns reason}, header skipped
proc read_schedule {} {
  set handle [open $::schedule_file]
  set rows {}
  gets $handle
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lappend rows [split $line "\t"]
  }
  close $handle
  return $rows
}

proc schedule_pins {pattern} {
  get_pins -quiet $pattern
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Arrivals are taken midway between the early and the late path, the
# definition that the port budgets of the SDC use (at_mean_arrival).
proc pin_arrival {pin corner} {
  # The property brings the arrivals up to date after an edit
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e9}]
    }
  }
  return ""
}

# {clock {pin_name ns}} over the registers of each clock, macros left out
proc register_arrivals {corner} {
  set result {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        dict set result $clock [get_full_name $pin] [expr {[dict get $corners $corner] * 1e9}]
      }
    }
  }
  return $result
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc clock_of_pin {pin} {
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  lindex [dict keys [::clock_arrival::at_vertex $vertex rise 1]] 0
}

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------
# Standard-cell area without fill, and the part of it that hold repair added.
# Hold buffers carry the prefix that the resizer gives them.
proc cell_areas {} {
  set total 0.0
  set hold  0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set total [expr {$total + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  list $total $hold $count
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc clock_report {title} {
  set schedule [read_schedule]
  set lines [list $title ""]

  # Registers with an own schedule entry are judged there, not in the skew
  set scheduled {}
  foreach row $schedule {
    foreach pin [schedule_pins [lindex $row 0]] {
      dict set scheduled [get_full_name $pin] 1
    }
  }

  set means {}
  lappend lines [format "%-10s %-5s %6s %8s %8s %8s %8s %8s" \
    clock corner sinks mean min max skew late]
  foreach corner {slow fast} {
    dict for {clock pins} [register_arrivals $corner] {
      set all {}
      set outside {}
      set late 0.0
      dict for {name time} $pins {
        lappend all $time
        if {![dict exists $scheduled $name]} {
          lappend outside $time
        }
        if {$corner eq "slow"} {
          set late [expr {max($late, [get_property [get_pins $name] arrival_max_rise])}]
        }
      }
      set average [mean $all]
      dict set means $clock $corner $average
      set outside [lsort -real $outside]
      lappend lines [format "%-10s %-5s %6d %8.3f %8.3f %8.3f %8.3f %8s" \
        $clock $corner [llength $all] $average [lindex $outside 0] \
        [lindex $outside end] [expr {[lindex $outside end] - [lindex $outside 0]}] \
        [expr {$corner eq "slow" ? [format %.3f $late] : "-"}]]
    }
  }
  lappend lines "" [join {
    "Arrivals are midway between early and late, in ns. max is the latest register,"
    "skew is max - min over the registers outside the schedule, and late is the"
    "latest late arrival at the slow corner with the derates, the insertion delay."} "\n"] ""

  lappend lines [format "%-40s %7s %8s %8s %8s %6s" \
    pin target slow fast "slow-tgt" pins]
  foreach row $schedule {
    lassign $row pattern target reason
    set slow {}
    set fast {}
    foreach pin [schedule_pins $pattern] {
      set clock [clock_of_pin $pin]
      if {$clock eq ""} {
        continue
      }
      lappend slow [expr {[pin_arrival $pin slow] - [dict get $means $clock slow]}]
      lappend fast [expr {[pin_arrival $pin fast] - [dict get $means $clock fast]}]
    }
    if {![llength $slow]} {
      lappend lines [format "%-40s %7.2f %8s" $pattern $target "no pin"]
      continue
    }
    # A pattern over many registers shows its worst member
    set worst [lindex [lsort -real -decreasing [lmap value $slow {expr {abs($value - $target)}}]] 0]
    lappend lines [format "%-40s %7.2f %8.3f %8.3f %8.3f %6d" \
      $pattern $target [mean $slow] [mean $fast] $worst [llength $slow]]
  }
  lappend lines "" "Offsets are against the mean register arrival of the pin's clock. slow-tgt is the largest distance from the target."

  lassign [cell_areas] total hold count
  lappend lines "" [format "hold buffers %d, %.0f um2 of %.0f um2 standard cells (%.2f%%)" \
    $count $hold $total [expr {100.0 * $hold / $total}]]
  join $lines "\n"
}

# The clock tree names some buffers and their output nets alike. A netlist
# reader then meets a cell and a wire of one name, and a SPEF reader takes
# the cell's pins for the net's, so such nets get a suffix of their own.
proc name_nets_apart {} {
  set block [ord::get_db_block]
  set instance_names [dict create]
  foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
  }
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $instance_names $name]} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "nets renamed apart from instances: $renamed"
}
