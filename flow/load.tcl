# ============================================================================
# load.tcl
# Libraries, databases and constraints for every stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(THREADS)

set out_dir    $::env(FLOW_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

proc read_libraries {} {
  foreach lib [concat [list $::cell_lib] $::macro_libs] {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Wire parasitics by corner
# ----------------------------------------------------------------------------
# The kit's extraction rules are nominal. Sign-off scales wire capacitance to
# the corners (1.12 slow, 1.00 typical, 0.88 fast), and an unscaled SPEF read the slow
# corner 0.54 ns better than sign-off on one database, so the estimates and
# every SPEF that the flow writes carry the same scale.
set cap_scale {slow 1.12 typ 1.00 fast 0.88}

# The platform's layer and wire values with the corner's capacitance scale,
# for the named corners, or for the single slow corner of a session without
# corners
proc set_wire_parasitics {{corners {}}} {
  set handle [open $::rc_file]
  set lines [split [read $handle] "\n"]
  close $handle
  if {[llength $corners] == 0} {
    set targets [list slow {}]
  } else {
    set targets {}
    foreach corner $corners {
      lappend targets $corner [list -corner $corner]
    }
  }
  foreach {corner option} $targets {
    set scale [dict get $::cap_scale $corner]
    foreach line $lines {
      set words [regexp -inline -all {\S+} $line]
      if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} {
        continue
      }
      set index [lsearch -exact $words -capacitance]
      if {$index >= 0} {
        lset words [incr index] [expr {[lindex $words $index] * $scale}]
      }
      {*}$words {*}$option
    }
  }
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_sdc $::env(SDC)
  set_wire_parasitics
}

proc um {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value step} {
  expr {round(floor($value / $step + 1e-9) * $step * 1000.0) / 1000.0}
}

proc snap_up {value step} {
  expr {round(ceil($value / $step - 1e-9) * $step * 1000.0) / 1000.0}
}

# Column channels are the gaps between side-by-side macros, in um
proc column_channels {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set channels {}
  foreach left $macros {
    foreach right $macros {
      set x0 [$left xMax]
      set x1 [$right xMin]
      set y0 [expr {max([$left yMin], [$right yMin])}]
      set y1 [expr {min([$left yMax], [$right yMax])}]
      if {$x1 <= $x0 || $y1 <= $y0} {
        continue
      }
      set between 0
      foreach other $macros {
        if {[$other xMin] >= $x0 && [$other xMax] <= $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
          set between 1
        }
      }
      if {!$between} {
        lappend channels [list [um $x0] [um $y0] [um $x1] [um $y1]]
      }
    }
  }
  return $channels
}

proc routing_setup {} {
  set_routing_layers -signal [join $::signal_layers -]
  foreach {layer adjustment} $::grt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc write_report {name text} {
  set handle [open $::report_dir/$name w]
  puts $handle $text
  close $handle
  puts $text
}
