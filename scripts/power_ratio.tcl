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

  set report [captured report_power]
  foreach group {Sequential Combinational Clock Macro} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts] || ![string is double -strict $watts]} {
      own_fail "$window: no $group row in report_power"
    }
    set power($window,$group) [expr {$watts * 1e3}]
  }
  set cells($window) [expr {$power($window,Sequential) + $power($window,Combinational) + $power($window,Clock)}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$cells(workload) <= 0.0} {
  own_fail "no standard-cell power at full load"
}
set ratio [expr {100.0 * $cells(idle) / $cells(workload)}]
set detail [format "idle %.3f mW (%s), full load %.3f mW (%s) of standard cells, macros %.3f and %.3f mW left out, idle at %.1f%% of full load, limit %g%%, pins annotated %.1f%% and %.1f%%, %s corner, %s parasitics" \
  $cells(idle) $vcd(idle) $cells(workload) $vcd(workload) $power(idle,Macro) $power(workload,Macro) \
  $ratio $limit_pct $share(idle) $share(workload) $corner $parasitics]
if {$ratio > $limit_pct} {
  own_fail $detail
}
puts "power_ratio: PASS $detail"
