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
# TopMetal1 straps are the block's supply pins. The rails reach them
# through narrow Metal4 straps right under each pin, because pdngen stalls
# for hours on Metal1 to TopMetal1 stacks beside Metal5 straps.
# The Metal4 straps and their rail vias would take the column channels'
# tracks, so the strap offset is chosen to keep every pair out of them.
# pdngen counts offsets to a strap's centre line.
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

set m4_offset  $strap_offset
set m4_spacing [expr {$tm1_width + $tm1_spacing - $logic_m4_width}]

add_pdn_stripe -grid logic -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid logic -layer Metal4 -width $logic_m4_width \
  -spacing $m4_spacing -pitch $tm1_pitch -offset $m4_offset
add_pdn_stripe -grid logic -layer Metal5 -width $logic_m5_width \
  -spacing [expr {$logic_m5_pitch / 2 - $logic_m5_width}] -pitch $logic_m5_pitch -offset $logic_m5_offset
add_pdn_stripe -grid logic -layer TopMetal1 -width $tm1_width \
  -spacing $tm1_spacing -pitch $tm1_pitch -offset $strap_offset

add_pdn_connect -grid logic -layers {Metal1 Metal4}
add_pdn_connect -grid logic -layers {Metal4 Metal5}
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
