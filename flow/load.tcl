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

proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_sdc $::env(SDC)
  source $::rc_file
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
