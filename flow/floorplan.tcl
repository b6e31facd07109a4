# ============================================================================
# floorplan.tcl
# Outline, scan replacement, macro grid, pins and tracks
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC)

set db    [ord::get_db]
set block [ord::get_db_block]

foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------
set cell_area  0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cell_count
  }
}

set macro_area 0.0
foreach entry $macro_grid {
  set master [$db findMaster [lindex $entry 1]]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is fixed since RTL freeze. The specification derives it from
# the frozen netlist's cell area at the 53% starting utilization.
set core_x0     $die_margin_x
set core_y0     $die_margin_y
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set die_width   [expr {$core_x1 + $die_margin_x}]
set die_height  [expr {$core_y1 + $die_margin_y}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# The tech LEF's pitches miss the cells' pin grid, so every signal layer
# gets the cell grid in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

# ----------------------------------------------------------------------------
# Netlist cleanup
# ----------------------------------------------------------------------------
# Synthesis buffers go before placement. remove_buffers without names
# strips every buffer in the design, so it only ever gets a list.
set buffer_names {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend buffer_names [$inst getName]
  }
}
if {[llength $buffer_names] > 0} {
  remove_buffers {*}$buffer_names
}

foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$pin
}

# ----------------------------------------------------------------------------
# Scan replacement
# ----------------------------------------------------------------------------
# Flops are swapped for their scan twins here, because scan_replace fails
# once the power grid exists. The chains are stitched after placement.
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

set flops      0
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $name]} {
    incr flops
  }
}
if {$flops > 0} {
  error "$flops flops have no scan twin"
}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
proc find_macro {pattern master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [um [$master getWidth]] [um [$master getHeight]]
}

foreach name {west middle east} {
  set column_width($name) 0.0
}
foreach name {north middle south} {
  set row_depth($name) 0.0
}
foreach entry $macro_grid {
  lassign $entry pattern master_name row column
  lassign [master_size $master_name] width height
  set column_width($column) [expr {max($column_width($column), $width)}]
  set row_depth($row)       [expr {max($row_depth($row), $height)}]
}

# Column channels share what the columns leave in the planned proportions
set spare_x   [expr {$core_width  - $column_width(west) - $column_width(middle) - $column_width(east)}]
set spare_y   [expr {$core_height - $row_depth(north)   - $row_depth(middle)   - $row_depth(south)}]
set planned_x [expr {[dict get $column_channels west] + [dict get $column_channels east]}]
set planned_y [expr {[dict get $row_channels control] + [dict get $row_channels datapath]}]
if {$spare_x <= 0 || $spare_y < $planned_y} {
  error [format "core %.1f x %.1f um leaves %.1f x %.1f um of channels, the grid needs %.1f x %.1f um" \
    $core_width $core_height $spare_x $spare_y $planned_x $planned_y]
}

set column_x(west)   $core_x0
set column_x(middle) [snap [expr {$core_x0 + $column_width(west) \
  + $spare_x * [dict get $column_channels west] / $planned_x}] $site_width]
set column_x(east)   [snap [expr {$core_x1 - $column_width(east)}] $site_width]

# Nearly all logic sits in the datapath channel, so the control channel
# keeps its planned height and the datapath channel takes the rest.
set row_y(south)  $core_y0
set row_y(middle) [expr {$core_y0 + [snap [expr {$row_depth(south) \
  + $spare_y - [dict get $row_channels control]}] $row_height]}]
set row_y(north)  [expr {$core_y1 - $row_depth(north)}]

set channel(west)     [expr {$column_x(middle) - $column_x(west) - $column_width(west)}]
set channel(east)     [expr {$column_x(east) - $column_x(middle) - $column_width(middle)}]
set channel(datapath) [expr {$row_y(middle) - $row_y(south) - $row_depth(south)}]
set channel(control)  [expr {$row_y(north) - $row_y(middle) - $row_depth(middle)}]

# A column channel must at least hold its planned nets on every Metal2
# and Metal4 track. Between that and the planned share it is reported.
foreach name {west east} {
  set tracks($name) [expr {2 * int($channel($name) / $track_pitch_x)}]
  set share($name)  [expr {double([dict get $column_nets $name]) / $tracks($name)}]
  if {$share($name) > 1.0} {
    error [format "the %s channel of %.1f um has %d tracks for %d nets" \
      $name $channel($name) $tracks($name) [dict get $column_nets $name]]
  }
}

set missing {}
set placed_macros {}
foreach entry $macro_grid {
  lassign $entry pattern master_name row column
  lassign [master_size $master_name] width height
  set orient [dict get $row_orient $row]

  # Pin edges line up along each channel
  set x $column_x($column)
  if {[dict get $row_align $row] eq "top"} {
    set y [expr {$row_y($row) + $row_depth($row) - $height}]
  } else {
    set y $row_y($row)
  }
  set x [expr {round($x * 1000.0) / 1000.0}]
  set y [expr {round($y * 1000.0) / 1000.0}]

  set found [find_macro $pattern $master_name]
  if {[llength $found] == 0} {
    lappend missing $pattern
    continue
  }
  if {[llength $found] > 1} {
    error "$pattern matches [llength $found] instances of $master_name"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed_macros [list [$inst getName] $master_name $row $column $orient $x $y $width $height]
}

if {[llength $missing] > 0} {
  error "no macro matches $missing"
}

# ----------------------------------------------------------------------------
# Rows and blockages
# ----------------------------------------------------------------------------
# Beside a macro there is either the core edge or a column channel, and
# the channels hold no rows, so the power grid puts no rail vias there.
set row_cut_x [expr {max($channel(west), $channel(east)) / 2 + $site_width}]
cut_rows -halo_width_x $row_cut_x -halo_width_y $macro_halo -row_min_width 20

# Strips between a macro and the core edge that are too thin to serve the
# logic are blocked, so no cell is stranded there.
set pocket_limit 40.0
foreach macro $placed_macros {
  lassign $macro name master_name row column orient x y width height
  set below [expr {$y - $core_y0}]
  set above [expr {$core_y1 - $y - $height}]
  set x0 [expr {max($core_x0, $x - $macro_halo)}]
  set x1 [expr {min($core_x1, $x + $width + $macro_halo)}]
  if {$below > 0 && $below < $pocket_limit} {
    create_blockage -region [list $x0 $core_y0 $x1 $y]
  }
  if {$above > 0 && $above < $pocket_limit} {
    create_blockage -region [list $x0 [expr {$y + $height}] $x1 $core_y1]
  }
}

# Column channels are left to the north-south nets
foreach row {south middle north} {
  set y0 $row_y($row)
  set y1 [expr {$row_y($row) + $row_depth($row)}]
  create_blockage -region [list [expr {$column_x(west) + $column_width(west)}] $y0 $column_x(middle) $y1]
  create_blockage -region [list [expr {$column_x(middle) + $column_width(middle)}] $y0 $column_x(east) $y1]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  lsort -dictionary $names
}

# Pins are spread evenly over one stretch of an edge, on the track grid
proc spread_pins {names edge from to layer} {
  set length 1.0
  set step   [expr {($to - $from) / ([llength $names] + 1)}]
  set index  0
  foreach name $names {
    incr index
    set along [expr {$from + $index * $step}]
    switch $edge {
      west {
        set location [list [expr {$length / 2}] [snap $along $::track_pitch_y]]
        set size     [list $length 0.2]
      }
      east {
        set location [list [expr {$::die_width - $length / 2}] [snap $along $::track_pitch_y]]
        set size     [list $length 0.2]
      }
      south {
        set location [list [snap $along $::track_pitch_x] [expr {$length / 2}]]
        set size     [list 0.2 $length]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
}

set datapath_low  [expr {$row_y(south) + $row_depth(south) + $macro_halo}]
set datapath_high [expr {$row_y(middle) - $macro_halo}]
set control_low   [expr {$row_y(middle) + $row_depth(middle) + $macro_halo}]
set control_high  [expr {$row_y(north) - $macro_halo}]
set west_low      [expr {$column_x(west) + $column_width(west)}]
set west_high     $column_x(middle)
set east_low      [expr {$column_x(middle) + $column_width(middle)}]
set east_high     $column_x(east)

spread_pins [port_names $west_pins] west $datapath_low $datapath_high $pin_layer_horizontal
spread_pins [port_names $east_pins] east $control_low  $control_high  $pin_layer_horizontal
spread_pins [port_names $south_west_pins] south $west_low $west_high $pin_layer_vertical
spread_pins [port_names $south_east_pins] south $east_low $east_high $pin_layer_vertical

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      error "port [$bterm getName] has no pin"
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set text    "Floorplan of $top\n"
append text [format "%-34s %12d\n"        "synthesized cells"            $cell_count]
append text [format "%-34s %12.0f um2\n"  "synthesized cell area"        $cell_area]
append text [format "%-34s %12.0f um2\n"  "macro area"                   $macro_area]
append text [format "%-34s %12.2f\n"      "utilization target"           $utilization]
append text [format "%-34s %12.3f\n"      "utilization"                  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
append text [format "%-34s %12.0f um2\n"  "core area"                    [expr {$core_width * $core_height}]]
append text [format "%-34s %7.2f x %7.2f um\n" "core"                    $core_width $core_height]
append text [format "%-34s %7.2f x %7.2f um\n" "die"                     $die_width $die_height]
append text [format "%-34s %12d\n"        "scan flops"                   $scan_flops]
append text "\nChannels\n"
foreach name {west east datapath control} {
  append text [format "%-34s %12.2f um\n" "$name channel" $channel($name)]
}

append text "\nColumn channels on Metal2 and Metal4\n"
foreach name {west east} {
  set verdict [expr {$share($name) <= $channel_max_share ? "within" : "OVER"}]
  append text [format "%-34s %5d tracks %4d nets %3.0f%% (%s the planned %.0f%%)\n" \
    "$name channel" $tracks($name) [dict get $column_nets $name] [expr {100 * $share($name)}] \
    $verdict [expr {100 * $channel_max_share}]]
}

append text "\nMacros\n"
append text [format "%-36s %-34s %-7s %-7s %-4s %9s %9s\n" instance master row column orient x y]
foreach macro $placed_macros {
  lassign $macro name master_name row column orient x y
  append text [format "%-36s %-34s %-7s %-7s %-4s %9.2f %9.2f\n" $name $master_name $row $column $orient $x $y]
}
write_report floorplan.txt $text

write_db $out_dir/2_floorplan.odb
