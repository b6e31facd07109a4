# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets on a placed database
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set target_utilization 0.53
set utilization_margin 0.01
set target_aspect      1.5
set aspect_margin      0.02
set min_halo_um        10.0
set channel_share      0.9
set signal_layers      {Metal2 Metal5}
set chain_count        8
set link_chain         7

# Macro grid, north row first: instance name part, row, column
set macro_grid {
  {u_control u_fifo_lo u_fifo_hi}
  {u_frame0  u_bank0   u_bank1}
  {u_frame1  u_bank2   u_bank3}
}
set row_names    {north middle south}
set column_names {west middle east}
set row_orient   {north R0 middle R0 south MX}
set pins_face    {R0 south MX north}

# Planned channels. Each column channel carries its north-south nets on at
# most 60% of its Metal2 and Metal4 tracks. Row channels hold the logic and
# are held to their planned height in um.
set column_nets     {west 100 east 70}
set track_pitch     0.48
set track_share     0.60
set row_channels    {control 230.0 datapath 500.0}

# Pin edges
set edge_ports {
  west  {pk_data* pk_valid pk_ready}
  east  {ro_data* ro_valid ro_ready}
  south {clk_smp clk_link clk_scan rst_smp_n rst_link_n test_mode scan_en scan_in* scan_out*}
}
set clock_ports {clk_smp clk_link clk_scan}
set scan_ports  {scan_en}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
set failures 0
set passes   0

proc verdict {ok name detail} {
  if {$ok} {
    incr ::passes
    puts "check_floorplan: PASS $name: $detail"
  } else {
    incr ::failures
    puts "check_floorplan: FAIL $name: $detail"
  }
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
  puts "check_floorplan: FAIL database: $odb_file does not exist"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Ports by name, without the escapes that bus bits may carry in the database
array set port {}
foreach bterm [$block getBTerms] {
  set port([string map {\\ {}} [$bterm getName]]) $bterm
}

proc port_name {bterm} {
  return [string map {\\ {}} [$bterm getName]]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $odb_file, die [um [$die dx]] x [um [$die dy]] um"

# ----------------------------------------------------------------------------
# Macros by grid position
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# An instance belongs to a grid name when one part of its path is that name
proc find_macro {name} {
  set found {}
  foreach inst $::macros {
    if {$name in [split [$inst getName] .]} {
      lappend found $inst
    }
  }
  return $found
}

set grid_ok 1
array set placed {}
foreach row $row_names names $macro_grid {
  foreach column $column_names name $names {
    set found [find_macro $name]
    if {[llength $found] != 1} {
      verdict 0 macro/$name "[llength $found] macros match, 1 expected"
      set grid_ok 0
      continue
    }
    set placed($row,$column) [lindex $found 0]
  }
}
verdict [expr {[llength $macros] == 9}] macro_count "[llength $macros] macros placed, 9 expected"

# Box of one macro in um: x0 y0 x1 y1
proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

if {$grid_ok} {

  # Rows stack from south to north, columns from west to east
  foreach row $row_names {
    set previous ""
    foreach column $column_names {
      lassign [macro_box $placed($row,$column)] x0 y0 x1 y1
      if {$previous ne ""} {
        lassign [macro_box $placed($row,$previous)] px0 py0 px1 py1
        verdict [expr {$x0 >= $px1}] grid_order/$row/$column \
          "west edge $x0 um, east edge of the $previous column $px1 um"
        verdict [expr {$y0 < $py1 && $py0 < $y1}] grid_row/$row/$column \
          "spans $y0 to $y1 um, $previous column $py0 to $py1 um"
      }
      set previous $column
    }
  }
  foreach column $column_names {
    foreach upper {north middle} lower {middle south} {
      lassign [macro_box $placed($upper,$column)] ux0 uy0 ux1 uy1
      lassign [macro_box $placed($lower,$column)] lx0 ly0 lx1 ly1
      verdict [expr {$uy0 >= $ly1}] grid_order/$column/$upper \
        "south edge $uy0 um, north edge of the $lower row $ly1 um"
    }
  }

  # Channels between the columns and between the rows
  proc column_edge {column side} {
    set values {}
    foreach row $::row_names {
      lassign [macro_box $::placed($row,$column)] x0 y0 x1 y1
      lappend values [expr {$side eq "west" ? $x0 : $x1}]
    }
    return [expr {$side eq "west" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
  }
  proc row_edge {row side} {
    set values {}
    foreach column $::column_names {
      lassign [macro_box $::placed($row,$column)] x0 y0 x1 y1
      lappend values [expr {$side eq "south" ? $y0 : $y1}]
    }
    return [expr {$side eq "south" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
  }

  set channel(west,0)     [column_edge west east]
  set channel(west,1)     [column_edge middle west]
  set channel(east,0)     [column_edge middle east]
  set channel(east,1)     [column_edge east west]
  set channel(control,0)  [row_edge middle north]
  set channel(control,1)  [row_edge north south]
  set channel(datapath,0) [row_edge south north]
  set channel(datapath,1) [row_edge middle south]

  foreach {name nets} $column_nets {
    set width [expr {$channel($name,1) - $channel($name,0)}]
    set tracks [expr {2 * int($width / $track_pitch)}]
    verdict [expr {$nets <= $track_share * $tracks}] channel/$name \
      [format "%.1f um, %d nets on %d tracks, %.0f%% used, %.0f%% at most" \
        $width $nets $tracks [expr {100.0 * $nets / max($tracks, 1)}] [expr {100 * $track_share}]]
  }
  foreach {name planned} $row_channels {
    set width [expr {$channel($name,1) - $channel($name,0)}]
    verdict [expr {$width >= $channel_share * $planned}] channel/$name \
      [format "%.1f um, planned %.1f um" $width $planned]
  }

  # Orientation and the edge that carries the signal pins
  foreach row $row_names {
    set wanted [dict get $row_orient $row]
    foreach column $column_names {
      set inst $placed($row,$column)
      set orient [$inst getOrient]
      verdict [expr {$orient eq $wanted}] orient/[$inst getName] "$orient, $wanted wanted in the $row row"

      lassign [macro_box $inst] x0 y0 x1 y1
      set south 0
      set north 0
      set other 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set box [$iterm getBBox]
        if {[um [$box yMin]] <= $y0 + 1.0} {
          incr south
        } elseif {[um [$box yMax]] >= $y1 - 1.0} {
          incr north
        } else {
          incr other
        }
      }
      set facing [dict get $pins_face $wanted]
      set count [expr {$facing eq "south" ? $south : $north}]
      verdict [expr {$count > 0 && $count == $south + $north + $other}] pins_face/[$inst getName] \
        "$south pins on the south edge, $north on the north edge, $other elsewhere, all $facing wanted"
    }
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A macro keeps cells out by its halo, or by having no row near it
proc overlaps {box x0 y0 x1 y1} {
  expr {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0}
}

foreach inst $macros {
  lassign [macro_box $inst] x0 y0 x1 y1
  set x0 [expr {$x0 - $min_halo_um}]
  set y0 [expr {$y0 - $min_halo_um}]
  set x1 [expr {$x1 + $min_halo_um}]
  set y1 [expr {$y1 + $min_halo_um}]

  set halo [$inst getHalo]
  set least 0.0
  if {$halo ne "NULL"} {
    set least [tcl::mathfunc::min [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
  }
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
      incr rows
    }
  }
  verdict [expr {$least >= $min_halo_um || $rows == 0}] keep_out/[$inst getName] \
    "halo $least um, $rows rows within $min_halo_um um"

  # Global placement is not legal yet, so only a legal one is held to it
  if {[info exists ::env(CHECK_PLACED)]} {
    set intruders {}
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
      if {[overlaps [$cell getBBox] $x0 $y0 $x1 $y1]} {
        lappend intruders [$cell getName]
      }
    }
    verdict [expr {[llength $intruders] == 0}] clear/[$inst getName] \
      "[llength $intruders] cells within $min_halo_um um [lrange $intruders 0 4]"
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_margin}] aspect \
  [format "core %.1f x %.1f um, %.3f, %.2f wanted" $core_width $core_height $aspect $target_aspect]

if {[info exists ::env(CHECK_SYNTH)]} {

  # Cell area as synthesized, macros included
  set handle [open $::env(CHECK_SYNTH)]
  set netlist [read $handle]
  close $handle
  set synth_area 0.0
  set unknown {}
  foreach {line master} [regexp -all -inline -line {^\s*(\w+)\s+\S+\s*\(\s*$} $netlist] {
    set lef [[ord::get_db] findMaster $master]
    if {$lef eq "NULL"} {
      lappend unknown $master
      continue
    }
    set synth_area [expr {$synth_area + [um [$lef getWidth]] * [um [$lef getHeight]]}]
  }
  verdict [expr {[llength $unknown] == 0 && $synth_area > 0}] synth_cells \
    "[format %.0f $synth_area] um2 from $::env(CHECK_SYNTH), [llength [lsort -unique $unknown]] masters without a LEF [lsort -unique $unknown]"

  set utilization [expr {$synth_area / ($core_width * $core_height)}]
  verdict [expr {abs($utilization - $target_utilization) <= $utilization_margin}] utilization \
    [format "%.1f%% of the core, %.1f +- %.1f%% wanted" [expr {100 * $utilization}] \
      [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Edge of a placed port, or none
proc port_edge {bterm} {
  set box [$bterm getBBox]
  if {[$box xMax] <= [$box xMin]} {
    return none
  }
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

foreach {edge patterns} $edge_ports {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [port_name $bterm]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    incr count
    set found [port_edge $bterm]
    if {$found ne $edge} {
      lappend wrong "$name on $found"
    }
  }
  verdict [expr {$count > 0 && [llength $wrong] == 0}] pin_side/$edge \
    "$count ports, [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

foreach name $scan_ports {
  verdict [info exists port($name)] scan_port/$name [expr {[info exists port($name)] ? "present" : "missing"}]
}

# Stream pins across their channels, clock pins in the west column channel
if {$grid_ok} {
  foreach {patterns low high axis name} [list \
      {pk_*} $channel(datapath,0) $channel(datapath,1) y datapath \
      {ro_*} $channel(control,0)  $channel(control,1)  y control \
      $clock_ports $channel(west,0) $channel(west,1)   x west_column] {
    set outside {}
    foreach bterm [$block getBTerms] {
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern [port_name $bterm]]} {
          set matched 1
        }
      }
      if {!$matched} continue
      set box [$bterm getBBox]
      set centre [um [expr {$axis eq "y" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]]
      if {$centre < $low || $centre > $high} {
        lappend outside "[port_name $bterm] at [format %.1f $centre]"
      }
    }
    verdict [expr {[llength $outside] == 0}] pin_channel/$name \
      [format "%d ports outside %s %.1f to %.1f um %s" [llength $outside] $axis $low $high [lrange $outside 0 4]]
  }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
set settings [interp create]
$settings eval source flow/settings.tcl
set flow_layers [$settings eval set signal_layers]
interp delete $settings
verdict [expr {$flow_layers eq $signal_layers}] routing_layers \
  "signals on [join $flow_layers { to }], [join $signal_layers { to }] wanted"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]
}

# Output and inputs of a buffer
proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Driver of a net: an instance output, a port, or none
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return none
}

# The next chain element after a net: scan flops on their SCD pin and
# output ports, reached through buffers
proc chain_next {net} {
  set found {}
  set nets [list $net]
  set depth 0
  while {[llength $nets] && [incr depth] < 64} {
    set onward {}
    foreach current $nets {
      if {$current eq "NULL"} continue
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [port_name $bterm]]} {
          lappend found [list port [port_name $bterm]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
          lappend found [list flop $inst]
        } elseif {[is_buffer $inst]} {
          lappend onward [buffer_output $inst]
        }
      }
    }
    set nets $onward
  }
  return $found
}

# Clock domain of a flop: the test mux that its clock comes from
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[info exists ::domain_of($net)]} {
      return $::domain_of($net)
    }
    lassign [driver $net] kind source
    if {$kind eq "port"} {
      return port:[port_name $source]
    }
    if {$kind ne "inst"} {
      return none
    }
    set master [[$source getMaster] getName]
    set name [$source getName]
    if {[string match *u_smp_mux* $name]} {
      return clk_smp
    }
    if {[string match *u_link_mux* $name]} {
      return clk_link
    }
    if {[$source findITerm CLK] ne "NULL"} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
      set net [buffer_input $source]
    } else {
      return "unknown:$name"
    }
  }
  return none
}

proc traced_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set domain [clock_domain $inst]
  set ::domain_of($net) $domain
  return $domain
}

if {[info exists ::env(CHECK_PLACED)]} {

  set flops {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
      lappend plain [$inst getName]
    }
  }
  verdict [expr {[llength $plain] == 0}] scan_replaced \
    "[llength $flops] scan flops, [llength $plain] flops without scan [lrange $plain 0 4]"

  # scan_en on every scan enable
  set scan_en_net [$port(scan_en) getNet]
  set stray {}
  foreach inst $flops {
    set net [[$inst findITerm SCE] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne $scan_en_net} {incr depth} {
      lassign [driver $net] kind source
      if {$kind ne "inst" || ![is_buffer $source]} {
        set net NULL
        break
      }
      set net [buffer_input $source]
    }
    if {$net ne $scan_en_net} {
      lappend stray [$inst getName]
    }
  }
  verdict [expr {[llength $stray] == 0}] scan_enable "[llength $stray] scan flops without scan_en [lrange $stray 0 4]"

  # Walk each chain from scan_in to scan_out
  array set chain_of {}
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set wanted [expr {$chain == $link_chain ? "clk_link" : "clk_smp"}]
    if {![info exists port(scan_in\[$chain\])]} {
      verdict 0 chain/$chain "scan_in\[$chain\] missing"
      lappend lengths 0
      continue
    }
    set net [$port(scan_in\[$chain\]) getNet]
    set length 0
    set foreign {}
    set problem ""
    while {1} {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        set problem "[llength $next] successors after $length flops"
        break
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$chain\]"} {
          set problem "ends on $item"
        }
        break
      }
      if {[info exists chain_of($item)]} {
        set problem "[$item getName] is in chain $chain_of($item) already"
        break
      }
      set chain_of($item) $chain
      incr length
      set domain [traced_domain $item]
      if {$domain ne $wanted} {
        lappend foreign "[$item getName] on $domain"
      }
      set net [[$item findITerm Q] getNet]
    }
    lappend lengths $length
    verdict [expr {$problem eq ""}] chain/$chain "$length flops from scan_in\[$chain\] to scan_out\[$chain\] $problem"
    verdict [expr {[llength $foreign] == 0}] chain_domain/$chain \
      "[llength $foreign] flops not on $wanted [lrange $foreign 0 4]"
  }

  set missed [expr {[llength $flops] - [array size chain_of]}]
  verdict [expr {$missed == 0}] chained "[array size chain_of] of [llength $flops] scan flops in a chain"

  set smp_lengths [lreplace $lengths $link_chain $link_chain]
  set spread [expr {[tcl::mathfunc::max {*}$smp_lengths] - [tcl::mathfunc::min {*}$smp_lengths]}]
  verdict [expr {$spread <= 1}] chain_balance "clk_smp chains $smp_lengths flops, spread $spread, at most 1 wanted"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "check_floorplan: $passes passed, $failures failed"
exit [expr {$failures > 0}]
