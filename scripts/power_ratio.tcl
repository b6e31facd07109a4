# ============================================================================
# power_ratio.tcl
# Idle against full-load standard-cell power
# ============================================================================

set check_name power_ratio
source [file join [file dirname [info script]] corner_load.tcl]

set scope         [own_require OWN_SCOPE]
set limit_pct     [own_require OWN_LIMIT_PCT]
set least_pct     95.0
set vcd(idle)     [own_require OWN_IDLE_VCD]
set vcd(workload) [own_require OWN_WORKLOAD_VCD]

proc captured {command} {
  sta::redirect_string_begin
  uplevel #0 $command
  sta::redirect_string_end
}

# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------
# Every pin takes its activity from the dump, clock pins included, so a
# stopped gate shows as no activity rather than the clock's rate.
foreach window {idle workload} {
  if {![file exists $vcd($window)]} {
    own_fail "$vcd($window) does not exist"
  }
  read_vcd -scope $scope $vcd($window)

  set annotation [captured report_activity_annotation]
  if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missed]} {
    own_fail "unparsed activity annotation: $annotation"
  }
  set share($window) [expr {100.0 * $annotated / max(1, $annotated + $missed)}]
  if {$share($window) < $least_pct} {
    own_fail [format "%s: %.1f%% of the pins take their activity from %s under %s, %.0f%% needed" \
      $window $share($window) $vcd($window) $scope $least_pct]
  }

  set report [captured {report_power -digits 5}]
  set handle [open $work_dir/power_$window.rpt w]
  puts $handle $report
  close $handle
  foreach group {Sequential Combinational Clock Macro} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage watts]} {
      own_fail "$window: no $group row in report_power"
    }
    foreach part {internal switching leakage watts} {
      if {![string is double -strict [set $part]]} {
        own_fail "$window: unparsed $group row in report_power"
      }
      set power($window,$group,$part) [expr {[set $part] * 1e3}]
    }
    set power($window,$group) $power($window,$group,watts)
  }
  set cells($window) [expr {$power($window,Sequential) + $power($window,Combinational) + $power($window,Clock)}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Macro power comes from the kit's SRAM Liberty of the corner: energy per
# clock edge by the state of the enables, input pin energy and leakage.
set windows {}
set handle [open $work_dir/windows.tsv]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] window from_ns to_ns
  dict set windows $window [list $from_ns $to_ns]
}
close $handle
set run [expr {[info exists ::env(OWN_RUN)] && $::env(OWN_RUN) ne "" ? $::env(OWN_RUN) : "unnamed"}]
set lines [list [join {window from_ns to_ns sequential_mw combinational_mw clock_mw cells_mw macro_internal_mw macro_switching_mw macro_leakage_mw macro_mw} "\t"]]
foreach window {idle workload} {
  if {![dict exists $windows $window]} {
    own_fail "no $window window in $work_dir/windows.tsv"
  }
  set row [concat [list $window] [dict get $windows $window]]
  foreach value [list $power($window,Sequential) $power($window,Combinational) $power($window,Clock) $cells($window) \
                   $power($window,Macro,internal) $power($window,Macro,switching) $power($window,Macro,leakage) $power($window,Macro)] {
    lappend row [format %.4f $value]
  }
  lappend lines [join $row "\t"]
}
lappend lines "# run $run, database $odb_file, $corner corner ($cell_view, SRAM $macro_view), $parasitics parasitics"
set handle [open [own_require OWN_REPORT] w]
puts $handle [join $lines "\n"]
close $handle

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$cells(workload) <= 0.0} {
  own_fail "no standard-cell power at full load"
}
set ratio [expr {100.0 * $cells(idle) / $cells(workload)}]
set detail [format "idle %.3f mW (%s), full load %.3f mW (%s) of standard cells, idle at %.1f%% of full load, limit %g%%, macros apart %.3f and %.3f mW, pins annotated %.1f%% and %.1f%%, %s corner (%s, SRAM %s), %s parasitics" \
  $cells(idle) $vcd(idle) $cells(workload) $vcd(workload) $ratio $limit_pct $power(idle,Macro) $power(workload,Macro) \
  $share(idle) $share(workload) $corner $cell_view $macro_view $parasitics]
if {$ratio > $limit_pct} {
  own_fail $detail
}
puts "power_ratio: PASS $detail"
