# ============================================================================
# corners.tcl
# Slow and fast corners for the stages after placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------
# The macro views come from the kit. The flow platform's copies of the
# single-port views give max_capacitance in farads under a picofarad unit,
# which the resizer reads as zero (RSZ-0169).
set corner_views {
  slow  sg13g2_stdcell_slow_1p08V_125C  slow_1p08V_125C
  fast  sg13g2_stdcell_fast_1p32V_m40C  fast_1p32V_m55C
}

set macro_masters {}
foreach entry $macro_grid {
  lappend macro_masters [lindex $entry 1]
}
set macro_masters [lsort -unique $macro_masters]

foreach {corner cell_view macro_view} $corner_views {
  set corner_libs($corner) [list $platform_dir/lib/$cell_view.lib]
  foreach master $macro_masters {
    lappend corner_libs($corner) $sram_dir/lib/${master}_$macro_view.lib
  }
}

set rcx_rules $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Corner SPEF
# ----------------------------------------------------------------------------
# Each SPEF carries its corner's capacitance scale in *C_UNIT
proc write_corner_spef {corner file} {
  write_spef $file.raw
  set handle [open $file.raw]
  set text [read $handle]
  close $handle
  file delete $file.raw
  set unit "*C_UNIT [dict get $::cap_scale $corner] PF"
  if {![regsub -line {^\*C_UNIT 1 PF$} $text $unit text]} {
    error "no *C_UNIT 1 PF line in the SPEF written for $corner"
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

# ----------------------------------------------------------------------------
# Stage loading
# ----------------------------------------------------------------------------
# A database after the tree is read with ::clock_tree_built set, so that the
# port budgets count from the mean register arrival.
proc open_stage {odb {corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
  read_sdc $::env(SDC)
  set_wire_parasitics $corners
  set_dont_use $::dont_use
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc stage_seconds {start} {
  expr {[clock seconds] - $start}
}
