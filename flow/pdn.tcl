# ============================================================================
# pdn.tcl
# Power grid of rails, straps and macro grids
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
foreach pin $macro_power_pins {
  add_global_connection -net VDD -pin_pattern "^[string map {! \\!} $pin]$"
}
foreach pin $macro_ground_pins {
  add_global_connection -net VSS -pin_pattern "^[string map {! \\!} $pin]$"
}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Logic grid
# ----------------------------------------------------------------------------
# TopMetal1 straps are the block's supply pins, and each rail reaches them
# through a via stack at every crossing. The stacks would take the column
# channels' tracks, so the strap offset is chosen to keep every pair out of
# them. pdngen counts offsets to a strap's centre line.
set channels {}
foreach box [column_channels] {
  lappend channels [list [lindex $box 0] [lindex $box 2]]
}
set channels [lsort -unique $channels]

set core_x0    [um [[$block getCoreArea] xMin]]
set pair_width [expr {2 * $tm1_width + $tm1_spacing}]
set clearance  2.0
set strap_offset ""
for {set step 0} {$step * $track_pitch_x < $tm1_pitch} {incr step} {
  set offset [expr {$tm1_offset + $step * $track_pitch_x}]
  set clear 1
  foreach gap $channels {
    lassign $gap gap_x0 gap_x1
    set first [expr {int(floor(($gap_x0 - $core_x0 - $offset - $pair_width) / $tm1_pitch))}]
    for {set k $first} {$k <= $first + 2} {incr k} {
      set x0 [expr {$core_x0 + $offset + $k * $tm1_pitch - $tm1_width / 2 - $clearance}]
      set x1 [expr {$x0 + $pair_width + 2 * $clearance}]
      if {$x1 > $gap_x0 && $x0 < $gap_x1} {
        set clear 0
      }
    }
  }
  if {$clear} {
    set strap_offset [expr {fmod($offset, $tm1_pitch)}]
    break
  }
}
if {$strap_offset eq ""} {
  error "no TopMetal1 offset keeps the straps out of the column channels"
}
puts [format "TopMetal1 strap offset %.2f um, column channels %s" $strap_offset $channels]

define_pdn_grid -name logic -voltage_domains CORE -pins TopMetal1

# Metal5 runs along the rails. A strap over a rail, or within spacing of
# it, blocks every stack of that rail, and pdngen then stops on PDN-0179.
# So each strap lies midway between two rails, with the pitch a whole
# number of rows and the offset rounded to the middle of a row.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set m5_pitch   [expr {$logic_m5_rows * $row_height}]
set m5_offset  [expr {(floor($logic_m5_offset / $row_height) + 0.5) * $row_height}]

add_pdn_stripe -grid logic -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid logic -layer Metal5 -width $logic_m5_width \
  -spacing [expr {$m5_pitch / 2 - $logic_m5_width}] -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid logic -layer TopMetal1 -width $tm1_width \
  -spacing $tm1_spacing -pitch $tm1_pitch -offset $strap_offset

# A full-width stack would cover ten Metal2 and Metal4 tracks under each
# pin, so the rail stacks are cut down to a few columns of vias.
add_pdn_connect -grid logic -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid logic -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The macros' supply pins run upright on Metal4. Horizontal Metal5 straps
# cross them at a pitch that meets the short VDD! band of every macro in
# both orientations.
set macro_masters {}
foreach entry $macro_grid {
  lappend macro_masters [lindex $entry 1]
}
set macro_masters [lsort -unique $macro_masters]

foreach orient {R0 MX} {
  define_pdn_grid -name macro_$orient -macro -cells $macro_masters -orient $orient \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
  add_pdn_stripe -grid macro_$orient -layer Metal5 -width $macro_m5_width \
    -spacing $macro_m5_spacing -pitch $macro_m5_pitch -offset $macro_m5_offset
  add_pdn_connect -grid macro_$orient -layers {Metal4 Metal5}
  add_pdn_connect -grid macro_$orient -layers {Metal5 TopMetal1}
}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/grid_$net.txt
}

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected] > 0} {
  error "supply pins without a net: [lrange $unconnected 0 9]"
}

write_db $out_dir/3_pdn.odb
