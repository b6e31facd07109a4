# ============================================================================
# hold_share.tcl
# Hold buffer area against standard-cell area
# ============================================================================

proc fail {reason} {
  puts "hold_share: FAIL $reason"
  exit 1
}

foreach name {OWN_ODB OWN_LIMIT_PCT OWN_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb_file  $::env(OWN_ODB)
set limit_pct $::env(OWN_LIMIT_PCT)
if {![string is double -strict $limit_pct]} {
  fail "limit $limit_pct is no number"
}
if {![file exists $odb_file]} {
  fail "$odb_file does not exist"
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb_file holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell areas
# ----------------------------------------------------------------------------
# A hold buffer is an instance that repair_timing -hold made (the resizer
# names them hold<N>), or any other delay cell, which catches hold fixes by
# hand at the cost of the odd delay cell that synthesis maps as a buffer.
set cell_area   0.0
set hold_area   0.0
set named       0
set delay_cells 0
set spare_delay_cells 0
set spare_delay_area  0.0
set spare_area        0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match *decap* $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  # Spare cells wait unconnected for a later fix, so they are counted
  # apart, their delay cells too, and the share is that of the logic
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    if {[string match sg13g2_dlygate* $name]} {
      incr spare_delay_cells
      set spare_delay_area [expr {$spare_delay_area + $area}]
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr named
  } elseif {[string match sg13g2_dlygate* $name]} {
    incr delay_cells
  } else {
    continue
  }
  set hold_area [expr {$hold_area + $area}]
}
if {$cell_area <= 0.0} {
  fail "$odb_file has no standard cell"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share < $limit_pct ? "PASS" : "FAIL"}]
set run [expr {[info exists ::env(OWN_RUN)] && $::env(OWN_RUN) ne "" ? $::env(OWN_RUN) : "unnamed"}]
set handle [open $::env(OWN_REPORT) w]
puts $handle [join [list figure value] "\t"]
foreach {figure value} [list run $run database $odb_file hold_instances $named other_delay_cells $delay_cells \
                          hold_cells [expr {$named + $delay_cells}] spare_delay_cells $spare_delay_cells \
                          spare_delay_area_um2 [format %.0f $spare_delay_area] \
                          spare_area_um2 [format %.0f $spare_area] hold_area_um2 [format %.0f $hold_area] \
                          cell_area_um2 [format %.0f $cell_area] share_pct [format %.2f $share] \
                          limit_pct $limit_pct result $verdict] {
  puts $handle [join [list $figure $value] "\t"]
}
close $handle

set detail [format "hold buffers %.0f um2 (%d hold* instances, %d other delay cells) of %.0f um2 standard cells, %.2f%%, limit below %g%%, %s" \
  $hold_area $named $delay_cells $cell_area $share $limit_pct $odb_file]
if {$spare_area > 0.0} {
  append detail [format "; spare cells (%.0f um2, %d delay cells of %.0f um2) counted apart" $spare_area \
    $spare_delay_cells $spare_delay_area]
}
if {$verdict ne "PASS"} {
  fail $detail
}
puts "hold_share: PASS $detail"
