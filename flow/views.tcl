# ============================================================================
# views.tcl
# Hand-off views of the routed block, one step a session
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

set step      $::env(VIEW_STEP)
set views_dir $::env(VIEWS_DIR)
set work_dir  $views_dir/work
file mkdir $work_dir

proc view_fail {reason} {
  puts "views: FAIL $::step: $reason"
  exit 1
}

# Text of a file, with continued lines joined
proc file_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  string map [list "\\\n" " "] $text
}

# A slack is a number only where a path exists
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------
# The flow times slow and fast only. The views add the kit's typical
# libraries (1.20 V, 25 C) with nominal wire capacitance.
set corner_libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  lappend corner_libs(typ) $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
dict set cap_scale typ 1.00

# ============================================================================
# Abstract, pin table and netlists
# ============================================================================
if {$step eq "abstract"} {

  open_stage $::env(INPUT_DB) {slow}
  set block  [ord::get_db_block]
  set tech   [ord::get_db_tech]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set width  [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]

  # --------------------------------------------------------------------------
  # Pins in the database
  # --------------------------------------------------------------------------
  proc expected_side {name} {
    foreach {side patterns} [list west $::west_pins east $::east_pins \
                               south $::south_west_pins south $::south_east_pins] {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          return $side
        }
      }
    }
    return ""
  }

  set pins {}
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes $box
      }
    }
    if {[llength $boxes] != 1} {
      view_fail "$name has [llength $boxes] pin shapes, one expected"
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set rect [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    lassign $rect x0 y0 x1 y1
    if {$x0 == 0} {
      set side west
      set position [expr {($y0 + $y1) / 2}]
    } elseif {$x1 == $width} {
      set side east
      set position [expr {($y0 + $y1) / 2}]
    } elseif {$y0 == 0} {
      set side south
      set position [expr {($x0 + $x1) / 2}]
    } elseif {$y1 == $height} {
      set side north
      set position [expr {($x0 + $x1) / 2}]
    } else {
      set side inside
      set position 0
    }
    set wanted_layer [expr {$side in {south north} ? $pin_layer_vertical : $pin_layer_horizontal}]
    if {$side ne [expected_side $name] || $layer ne $wanted_layer} {
      lappend misplaced "$name on $layer at the $side side"
    }
    dict set pins $name [dict create direction [$bterm getIoType] side $side layer $layer rect $rect position $position]
  }
  if {[llength $misplaced]} {
    view_fail "[llength $misplaced] pins off their side or layer, first [lindex $misplaced 0]"
  }

  # --------------------------------------------------------------------------
  # Supply straps in the database
  # --------------------------------------------------------------------------
  set supply_layer TopMetal1
  set straps {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      view_fail "no supply net $net_name"
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $supply_layer} {
          dict lappend straps $net_name [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
                                              [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
        }
      }
    }
    if {![dict exists $straps $net_name]} {
      view_fail "$net_name has no $supply_layer strap"
    }
  }

  # --------------------------------------------------------------------------
  # LEF abstract
  # --------------------------------------------------------------------------
  # Signal layers are obstructed over the whole outline. TopMetal1 is
  # obstructed only between the supply straps, because an obstruction over a
  # strap would hide the pin on which the chip's TopVia2 lands.
  set obstructed {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend obstructed [$layer getName]
      if {[$layer getName] eq [lindex $signal_layers end]} {
        break
      }
    }
  }

  set strap_edges {}
  dict for {net_name rects} $straps {
    foreach rect $rects {
      lappend strap_edges [list [lindex $rect 0] [lindex $rect 2]]
    }
  }
  set strap_edges [lsort -real -index 0 $strap_edges]
  set gaps {}
  set left 0.0
  foreach edge $strap_edges {
    if {[lindex $edge 0] > $left} {
      lappend gaps [list $left [lindex $edge 0]]
    }
    set left [lindex $edge 1]
  }
  if {$left < $width} {
    lappend gaps [list $left $width]
  }

  set obs "  OBS\n"
  foreach layer $obstructed {
    append obs [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;\n" $layer $width $height]
  }
  append obs "    LAYER $supply_layer ;\n"
  foreach gap $gaps {
    append obs [format "      RECT %.3f 0 %.3f %.3f ;\n" [lindex $gap 0] [lindex $gap 1] $height]
  }
  append obs "  END\n"

  set abstract $work_dir/abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set text [file_text $abstract]
  if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obs" text]} {
    view_fail "no OBS section in $abstract"
  }
  set lef_file $views_dir/$top.lef
  write_text $lef_file $text

  # --------------------------------------------------------------------------
  # LEF read back
  # --------------------------------------------------------------------------
  set check_db [odb::dbDatabase_create]
  odb::read_lef $check_db $tech_lef
  odb::read_lef $check_db $lef_file
  set master [$check_db findMaster $top]
  if {$master eq "NULL"} {
    view_fail "$lef_file holds no macro $top"
  }
  set lef_dbu [[$check_db getTech] getDbUnitsPerMicron]
  proc lef_um {value} {
    expr {$value / double($::lef_dbu)}
  }
  proc near {a b} {
    expr {abs($a - $b) < 0.0015}
  }
  if {[$master getType] ne "BLOCK" || ![near [lef_um [$master getWidth]] $width] || ![near [lef_um [$master getHeight]] $height]} {
    view_fail "$top is [$master getType] [lef_um [$master getWidth]] x [lef_um [$master getHeight]] um in the LEF"
  }

  set mismatches {}
  dict for {name pin} $pins {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend mismatches "$name missing"
      continue
    }
    if {[$mterm getIoType] ne [dict get $pin direction]} {
      lappend mismatches "$name is [$mterm getIoType]"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [lef_um [$box xMin]] [lef_um [$box yMin]] [lef_um [$box xMax]] [lef_um [$box yMax]]]
      }
    }
    if {[llength $shapes] != 1} {
      lappend mismatches "$name has [llength $shapes] shapes"
      continue
    }
    set shape [lindex $shapes 0]
    if {[lindex $shape 0] ne [dict get $pin layer]} {
      lappend mismatches "$name on [lindex $shape 0]"
    }
    foreach lef_value [lrange $shape 1 end] db_value [dict get $pin rect] {
      if {![near $lef_value $db_value]} {
        lappend mismatches "$name at [lrange $shape 1 end]"
        break
      }
    }
  }
  set signal_mterms 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_mterms
    }
  }
  if {$signal_mterms != [dict size $pins]} {
    lappend mismatches "$signal_mterms signal pins in the LEF, [dict size $pins] in the database"
  }

  set supply_shapes {}
  foreach net_name {VDD VSS} use {POWER GROUND} {
    set mterm [$master findMTerm $net_name]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
      lappend mismatches "$net_name is no $use pin"
      continue
    }
    set count 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set rect [list [lef_um [$box xMin]] [lef_um [$box yMin]] [lef_um [$box xMax]] [lef_um [$box yMax]]]
        if {$layer ne $supply_layer} {
          lappend mismatches "$net_name has a shape on $layer"
        }
        dict lappend supply_shapes $net_name $rect
        incr count
      }
    }
    if {$count != [llength [dict get $straps $net_name]]} {
      lappend mismatches "$net_name has $count pin shapes, [llength [dict get $straps $net_name]] straps in the database"
    }
  }

  set obstruction_layers {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set rect [list [lef_um [$box xMin]] [lef_um [$box yMin]] [lef_um [$box xMax]] [lef_um [$box yMax]]]
    if {$layer in $obstructed} {
      if {![near [lindex $rect 0] 0] || ![near [lindex $rect 1] 0] || ![near [lindex $rect 2] $width] || ![near [lindex $rect 3] $height]} {
        lappend mismatches "$layer obstruction $rect short of the outline"
      }
    } elseif {$layer eq $supply_layer} {
      dict for {net_name rects} $supply_shapes {
        foreach strap $rects {
          if {[lindex $rect 0] < [lindex $strap 2] - 0.0015 && [lindex $rect 2] > [lindex $strap 0] + 0.0015} {
            lappend mismatches "$supply_layer obstruction $rect covers a $net_name pin"
          }
        }
      }
    } else {
      lappend mismatches "obstruction on $layer"
    }
    dict incr obstruction_layers $layer
  }
  foreach layer $obstructed {
    if {![dict exists $obstruction_layers $layer]} {
      lappend mismatches "no obstruction on $layer"
    }
  }

  # The chip's TopMetal2 crossings, as sign-off feeds them, must land on a
  # supply pin of their own net
  set sources_file $::env(VIEW_SOURCES)
  set handle [open $sources_file]
  set net_name ""
  set crossings {}
  set missed {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\w+) = \[} $line -> net_name]} {
      continue
    }
    if {![regexp {^\s*\["TopMetal1", ([\d.]+), ([\d.]+)\],?$} $line -> x y]} {
      continue
    }
    if {![dict exists $supply_shapes $net_name]} {
      view_fail "$sources_file: crossing of unknown net $net_name"
    }
    dict incr crossings $net_name
    set landed 0
    foreach rect [dict get $supply_shapes $net_name] {
      if {$x >= [lindex $rect 0] && $x <= [lindex $rect 2] && $y >= [lindex $rect 1] && $y <= [lindex $rect 3]} {
        set landed 1
      }
    }
    if {!$landed} {
      lappend missed "$net_name at $x $y"
    }
  }
  close $handle
  foreach net_name {VDD VSS} {
    if {![dict exists $crossings $net_name]} {
      view_fail "$sources_file lists no $net_name crossing"
    }
  }
  if {[llength $missed]} {
    lappend mismatches "[llength $missed] crossings of $sources_file miss their supply pins, first [lindex $missed 0]"
  }
  if {[llength $mismatches]} {
    view_fail "[llength $mismatches] differences in $lef_file, first [lindex $mismatches 0]"
  }
  puts [format "views: PASS LEF %s: %s %.2f x %.2f um, %d signal pins on their sides and layers, obstructions on %s over the outline and on %s between %d supply pins (VDD %d, VSS %d), %d VDD and %d VSS crossings on their pins" \
    $lef_file [$master getType] $width $height [dict size $pins] [join $obstructed ", "] $supply_layer \
    [expr {[llength [dict get $supply_shapes VDD]] + [llength [dict get $supply_shapes VSS]]}] \
    [llength [dict get $supply_shapes VDD]] [llength [dict get $supply_shapes VSS]] \
    [dict get $crossings VDD] [dict get $crossings VSS]]

  # --------------------------------------------------------------------------
  # Pin table
  # --------------------------------------------------------------------------
  set lines [list [join {pin direction side layer x0_um y0_um x1_um y1_um position_um} "\t"]]
  foreach name [lsort -dictionary [dict keys $pins]] {
    set pin [dict get $pins $name]
    lappend lines [join [concat [list $name [dict get $pin direction] [dict get $pin side] [dict get $pin layer]] \
                         [lmap value [dict get $pin rect] {format %.3f $value}] [format %.3f [dict get $pin position]]] "\t"]
  }
  foreach net_name {VDD VSS} {
    foreach rect [lsort -real -index 0 [dict get $supply_shapes $net_name]] {
      lappend lines [join [concat [list $net_name INOUT top $supply_layer] [lmap value $rect {format %.3f $value}] \
                           [format %.3f [expr {([lindex $rect 0] + [lindex $rect 2]) / 2}]]] "\t"]
    }
  }
  write_text $views_dir/${top}_pins.tsv "[join $lines \n]\n"

  # One row for each port, bit 0 first, with the span of its bits along
  # the edge
  set groups {}
  foreach name [lsort -dictionary [dict keys $pins]] {
    set base [regsub {\[\d+\]$} $name ""]
    dict lappend groups $base $name
  }
  set rows {}
  dict for {base names} $groups {
    set pin [dict get $pins [lindex $names 0]]
    set positions [lmap name $names {dict get $pins $name position}]
    set low [tcl::mathfunc::min {*}$positions]
    set high [tcl::mathfunc::max {*}$positions]
    set label [expr {[llength $names] > 1 ? "$base\[[expr {[llength $names] - 1}]:0\]" : $base}]
    set axis [expr {[dict get $pin side] in {west east} ? "y" : "x"}]
    set first [format %.2f [lindex $positions 0]]
    set last [format %.2f [lindex $positions end]]
    set span [expr {[llength $names] > 1 ? "$axis $first (bit 0) to $last" : "$axis $first"}]
    set directions [lsort -unique [lmap name $names {dict get $pins $name direction}]]
    lappend rows [list $label [string tolower [join $directions /]] [dict get $pin side] [dict get $pin layer] $span [list $low $high]]
  }
  set rows [lsort -real -index {5 0} [lsort -index 2 $rows]]
  set table {}
  foreach side {west east south north} {
    foreach row $rows {
      if {[lindex $row 2] eq $side} {
        lappend table [lrange $row 0 4]
      }
    }
  }
  set titles {Pins Direction Side Layer {Centre (um)}}
  set widths {}
  foreach column {0 1 2 3 4} {
    set longest [string length [lindex $titles $column]]
    foreach row $table {
      set longest [expr {max($longest, [string length [lindex $row $column]])}]
    }
    lappend widths $longest
  }
  set rule [join [lmap size $widths {string repeat = $size}] "  "]
  set rst [list ".. generated by flow/views.tcl (make views) from $::env(INPUT_DB)" "" $rule]
  lappend rst [string trimright [join [lmap title $titles size $widths {format "%-*s" $size $title}] "  "]]
  lappend rst $rule
  foreach row $table {
    lappend rst [string trimright [join [lmap value $row size $widths {format "%-*s" $size $value}] "  "]]
  }
  lappend rst $rule
  write_text $views_dir/${top}_pins.rst "[join $rst \n]\n"

  # --------------------------------------------------------------------------
  # Netlists
  # --------------------------------------------------------------------------
  # Cells without a signal pin (fill) stay in the netlist with supply pins,
  # which serves layout versus schematic, and out of the other
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach lib_master [$lib getMasters] {
      set signals 0
      foreach mterm [$lib_master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical_only [$lib_master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views_dir/$top.v
  write_verilog -include_pwr_gnd $views_dir/${top}_pg.v

  set masters {}
  foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
  }
  set logic {}
  set every {}
  foreach name [lsort [dict keys $masters]] {
    if {$name ni $physical_only} {
      lappend logic "$name\t[dict get $masters $name]"
    }
    lappend every "$name\t[dict get $masters $name]"
  }
  write_text $work_dir/netlist_masters.tsv "[join $logic \n]\n"
  write_text $work_dir/netlist_masters_pg.tsv "[join $every \n]\n"
  set logic_count 0
  dict for {name count} $masters {
    if {$name ni $physical_only} {
      incr logic_count $count
    }
  }
  puts "views: netlists written, $logic_count instances in $top.v and [tcl::mathop::+ {*}[dict values $masters]] with fill and decap in ${top}_pg.v"

  # --------------------------------------------------------------------------
  # SRAM test pins
  # --------------------------------------------------------------------------
  # Every BIST input must be tied low and every delay control high, so that
  # the macros take their functional inputs
  set tie_cells [list [lindex $tie_low 0] [lindex $tie_high 0]]
  set ties {}
  set loose {}
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[string match *_BIST_* $pin_name]} {
        set wanted [lindex $tie_cells 0]
      } elseif {[string match *_DLY $pin_name]} {
        set wanted [lindex $tie_cells 1]
      } else {
        continue
      }
      set driver ""
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[[$other getInst] getMaster] getName]
          }
        }
      }
      if {$driver eq $wanted} {
        dict incr ties $wanted
      } else {
        lappend loose "[$inst getName]/$pin_name"
      }
    }
  }
  if {[llength $loose]} {
    view_fail "[llength $loose] SRAM test pins not tied as required, first [lindex $loose 0]"
  }
  puts "views: PASS SRAM test pins of $macros macros: [dict get $ties [lindex $tie_cells 0]] BIST inputs tied low by [lindex $tie_cells 0], [dict get $ties [lindex $tie_cells 1]] delay controls tied high by [lindex $tie_cells 1]"
}

# ============================================================================
# Parasitics
# ============================================================================
if {$step eq "parasitics"} {

  # Extraction drops the router's patches from the database in memory, so
  # this session never writes the database
  set ::clock_tree_built 1
  open_stage $::env(INPUT_DB) {slow}

  # OpenRCX takes resistance from its rules, which hold no via values, and
  # ignores the cut layers of the database. The SPEF therefore has no via
  # resistance, which no setting here changes.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  foreach corner {slow typ fast} {
    write_corner_spef $corner $views_dir/${top}_$corner.spef
  }
  puts "views: SPEF of [llength [[ord::get_db_block] getNets]] nets written for slow, typ and fast, *C_UNIT [dict get $cap_scale slow], [dict get $cap_scale typ] and [dict get $cap_scale fast] PF"
}

# ============================================================================
# Timing model and boundary constraints of one mode and corner
# ============================================================================
if {$step eq "model"} {

  set corner $::env(CORNER)
  set mode   $::env(MODE)
  set name   ${top}_${mode}_$corner

  # --------------------------------------------------------------------------
  # Constraints without drivers and loads
  # --------------------------------------------------------------------------
  # write_timing_model keeps the port drivers, whose delay the chip times
  # again on its own nets. Drivers and loads are therefore left out of the
  # model's session, and of the flat figures that the model is checked
  # against.
  set kept {}
  foreach line [split [file_text $::env(SDC)] "\n"] {
    if {![regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
      lappend kept $line
    }
  }
  set model_sdc $work_dir/${mode}_$corner.sdc
  write_text $model_sdc "[join $kept \n]\n"
  set mode_sdc $::env(SDC)
  set ::env(SDC) $model_sdc

  # --------------------------------------------------------------------------
  # One corner a session
  # --------------------------------------------------------------------------
  # With several corners loaded, the fast model would take the slow
  # corner's delays and hide hold misses at the top.
  set ::clock_tree_built 1
  open_stage $::env(INPUT_DB) [list $corner]
  set spef $views_dir/${top}_$corner.spef
  read_spef $spef

  # Drivers without parasitics must have no load
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    view_fail "unparsed parasitic annotation: $annotation"
  }
  set loaded 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> driver]} {
      continue
    }
    set pin [get_pins -quiet $driver]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $driver]
    }
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
    }
  }
  if {$loaded} {
    view_fail "$loaded loaded nets have no parasitics in $spef"
  }
  set_propagated_clock [all_clocks]

  write_timing_model -library_name $name -cell_name $top $work_dir/$name.lib

  # The model gives the supply ports as signal inputs and its area as the sum
  # of the cells. The view takes supply pins on the corner's voltage and the
  # area of the outline.
  set lib_text [file_text $work_dir/$name.lib]
  if {![regexp -line {^\s*nom_voltage\s*:\s*([\d.]+);} $lib_text -> voltage]} {
    view_fail "no nom_voltage in $work_dir/$name.lib"
  }
  set die_area [expr {[[[ord::get_db_block] getDieArea] dx] * double([[[ord::get_db_block] getDieArea] dy]) \
                      / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
  set edits 0
  incr edits [regsub -line {^(\s*nom_voltage\s*:.*)$} $lib_text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" lib_text]
  incr edits [regsub -line {^(\s*)area : [\d.]+\s*$} $lib_text "\\1area : [format %.3f $die_area];" lib_text]
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    incr edits [regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $lib_text \
      "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" lib_text]
  }
  if {$edits != 4} {
    view_fail "$work_dir/$name.lib: $edits of 4 edits made"
  }
  write_text $views_dir/$name.lib $lib_text

  # --------------------------------------------------------------------------
  # Boundary constraints
  # --------------------------------------------------------------------------
  # The model carries no on-chip variation, so the flat figures go without
  # it too. Port budgets of the block count from a register near the mean
  # clock arrival, which is where the neighbour's registers are clocked. The
  # chip sees only the clock pin, so an input budget gains that register's
  # arrival at this corner and an output budget loses it.
  unset_timing_derate
  write_sdc -no_timestamp $work_dir/${mode}_${corner}_written.sdc

  set boundary {}
  set references {}
  set constants {}
  set bounded {}
  foreach line [split [file_text $work_dir/${mode}_${corner}_written.sdc] "\n"] {
    set line [string trim [regsub -all {\s+} $line " "]]
    if {$line eq "" || [string match "#*" $line] || [regexp {^(current_design|set_timing_derate|set_max_fanout|set_load|set_driving_cell) } $line]} {
      continue
    }
    if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]$} $line -> port]} {
      lappend constants $port
    }
    if {[regexp {^set_max_delay } $line]} {
      foreach {match port} [regexp -all -inline {get_ports \{(\S+)\}} $line] {
        lappend bounded $port
      }
    }
    if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command value before pin_name after]} {
      if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $before -> clock] || [string match *-clock_fall* $line]} {
        view_fail "unparsed port delay: $line"
      }
      # The property brings the arrivals up to date after the derate change
      set reference [get_pins $pin_name]
      get_property $reference arrival_max_rise
      set vertex [lindex [$reference vertices] 0]
      set arrivals [::clock_arrival::at_vertex $vertex rise 1]
      if {![dict exists $arrivals $clock]} {
        view_fail "$pin_name has no rising $clock arrival"
      }
      set arrival [sta::time_sta_ui [lindex [dict values [dict get $arrivals $clock]] 0]]
      dict set references $clock [list $pin_name $arrival]
      set shift [expr {$command eq "set_input_delay" ? $arrival : -$arrival}]
      set line [format "%s %.4f %s %s" $command [expr {$value + $shift}] $before $after]
    }
    if {[regexp {get_(pins|cells|nets) } $line]} {
      continue
    }
    lappend boundary $line
  }
  if {![dict size $references]} {
    view_fail "no port budget counts from a register in $mode_sdc"
  }
  set header [list "# $name.sdc" "# Generated by flow/views.tcl from $mode_sdc and $::env(INPUT_DB)." \
    "# Port budgets count from the clock edge at the block's clock pin. Input" \
    "# delays of the specification have the arrival of the register nearest the" \
    "# mean arrival added, output delays have it subtracted, at the $corner corner:"]
  dict for {clock reference} $references {
    lappend header [format "#   %-10s %.4f ns at %s" $clock [lindex $reference 1] [lindex $reference 0]]
  }
  lappend header "# Derates, drivers, loads and the block's internal exceptions are left out."
  write_text $views_dir/$name.sdc "[join [concat $header [list ""] $boundary] \n]\n"

  # --------------------------------------------------------------------------
  # Flat port figures
  # --------------------------------------------------------------------------
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  # Ports under a set_max_delay bound are listed but not compared, because
  # the model turns the bound into a check against the clock pin. An input
  # without loads (pk_data[59:48]) has no path.
  set lines [list "port\tsetup_ns\thold_ns\tcompared"]
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports || $port_name in $constants || $port_name in {VDD VSS}} {
      continue
    }
    set compared [expr {$port_name in $bounded ? "bounded" : "yes"}]
    set net [get_nets -quiet $port_name]
    if {[get_property $port direction] eq "input" && ($net eq "" || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net]])} {
      lappend lines "$port_name\tnone\tnone\t$compared"
    } else {
      lappend lines "$port_name\t[get_property $port slack_max]\t[get_property $port slack_min]\t$compared"
    }
  }
  write_text $work_dir/${mode}_${corner}_flat.tsv "[join $lines \n]\n"
  puts "views: model $name written with [llength $boundary] boundary constraints and [expr {[llength $lines] - 1}] ports timed flat, $spef annotates every loaded net ($unannotated drivers without a load have none)"
}

# ============================================================================
# Model read back
# ============================================================================
# The model and the boundary constraints time a wrapper that holds the
# block as one cell, placed from the LEF. Every port must meet the flat
# setup and hold slack of the same corner.
if {$step eq "check_model"} {

  set corner    $::env(CORNER)
  set mode      $::env(MODE)
  set name      ${top}_${mode}_$corner
  set tolerance 0.010

  read_lef $tech_lef
  read_lef $views_dir/$top.lef
  read_liberty $views_dir/$name.lib
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    view_fail "$views_dir/$top.lef holds no $top"
  }

  # Wrapper from the LEF pins
  set widths {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_name [$mterm getName]
    set index -1
    regexp {^(\w+)\[(\d+)\]$} $pin_name -> pin_name index
    if {![dict exists $widths $pin_name] || $index + 1 > [dict get $widths $pin_name]} {
      dict set widths $pin_name [expr {$index + 1}]
    }
    dict set directions $pin_name [string tolower [$mterm getIoType]]
  }
  set declarations {}
  set connections {}
  dict for {pin_name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  [dict get $directions $pin_name] $range$pin_name;"
    lappend connections "    .$pin_name\($pin_name\)"
  }
  set wrapper $work_dir/${top}_boundary.v
  write_text $wrapper "module ${top}_boundary ([join [dict keys $widths] {, }]);\n[join $declarations \n]\n  $top block (\n[join $connections ,\n]\n  );\nendmodule\n"
  read_verilog $wrapper
  link_design ${top}_boundary
  read_sdc $views_dir/$name.sdc

  # Port arcs by clock, from the Liberty text
  set lib_text [file_text $views_dir/$name.lib]
  set arcs {}
  foreach {match related type} [regexp -all -inline {related_pin\s*:\s*"(\w+)";\s*timing_type\s*:\s*(\w+);} $lib_text] {
    dict incr arcs "$type $related"
  }

  set handle [open $work_dir/${mode}_${corner}_flat.tsv]
  gets $handle
  set figures 0
  set worst 0.0
  set misses {}
  set bounded {}
  set lines [list "port\tflat_setup_ns\tmodel_setup_ns\tflat_hold_ns\tmodel_hold_ns\tcompared"]
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] port_name flat_setup flat_hold compared
    if {$compared eq "bounded"} {
      lappend bounded $port_name
    }
    set port [get_ports -quiet $port_name]
    if {![llength $port]} {
      lappend misses "$port_name missing"
      continue
    }
    set model_setup [get_property $port slack_max]
    set model_hold  [get_property $port slack_min]
    lappend lines "$port_name\t$flat_setup\t$model_setup\t$flat_hold\t$model_hold\t$compared"
    if {$compared eq "bounded"} {
      continue
    }
    foreach flat [list $flat_setup $flat_hold] model [list $model_setup $model_hold] check {setup hold} {
      if {![finite $flat] && ![finite $model]} {
        continue
      }
      if {![finite $flat] || ![finite $model]} {
        lappend misses "$port_name $check $model in the model, $flat flat"
        continue
      }
      set difference [expr {abs($model - $flat)}]
      set worst [expr {max($worst, $difference)}]
      if {$difference > $tolerance} {
        lappend misses "$port_name $check $model in the model, $flat flat"
      }
      incr figures
    }
  }
  close $handle
  write_text $work_dir/${mode}_${corner}_model.tsv "[join $lines \n]\n"
  set arc_text [join [lmap key [lsort [dict keys $arcs]] {format "%s %d" $key [dict get $arcs $key]}] ", "]
  if {[llength $misses]} {
    view_fail "$name: [llength $misses] port figures off the flat timing by over $tolerance ns, first [lindex $misses 0]"
  }
  if {$figures == 0} {
    view_fail "$name: no port figure to compare"
  }
  puts [format "views: PASS %s: %d port slacks within %.3f ns of flat timing (worst %.4f ns), %s under set_max_delay not compared, arcs %s" \
    $name $figures $tolerance $worst [expr {[llength $bounded] ? [join $bounded ", "] : "no port"}] $arc_text]
}

# ============================================================================
# Netlist read back
# ============================================================================
if {$step eq "check_netlist"} {

  set netlist $::env(NETLIST)
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }

  set expected {}
  set handle [open $work_dir/$::env(MASTERS)]
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] master_name count
    dict set expected $master_name $count
  }
  close $handle

  proc compare_masters {masters expected} {
    foreach master_name [lsort -unique [concat [dict keys $expected] [dict keys $masters]]] {
      set want [expr {[dict exists $expected $master_name] ? [dict get $expected $master_name] : 0}]
      set got  [expr {[dict exists $masters $master_name] ? [dict get $masters $master_name] : 0}]
      if {$want != $got} {
        view_fail "$::netlist holds $got instances of $master_name, the database $want"
      }
    }
  }

  if {$::env(SUPPLY) eq "no"} {

    # Linked against the kit's cells and macros
    foreach lib $corner_libs(slow) {
      read_liberty $lib
    }
    read_verilog $netlist
    link_design $top
    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] {
      dict incr masters [[$inst getMaster] getName]
    }
    compare_masters $masters $expected
    set ports [llength [$block getBTerms]]
    puts "views: PASS netlist $netlist: links with [tcl::mathop::+ {*}[dict values $masters]] instances of [dict size $masters] masters as in the database, $ports ports"

  } else {

    # The kit's Liberty has no supply ports, so a linked netlist would drop
    # them. The text is read instead, and every supply pin of every LEF
    # master must reach VDD or VSS.
    set supplies {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} {
            dict lappend supplies [$master getName] [$mterm getName]
          }
        }
      }
    }
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    if {![regexp {^module (\w+) \(([^;]*)\);} $text -> module_name port_list] || $module_name ne $top} {
      view_fail "$netlist does not open with module $top"
    }
    set port_names [lmap port [split $port_list ","] {string trim $port}]
    foreach net_name {VDD VSS} {
      if {$net_name ni $port_names || ![regexp "\n\\s*inout $net_name;" $text]} {
        view_fail "$netlist has no inout port $net_name"
      }
    }
    set masters {}
    set open_pins {}
    set connected 0
    foreach {match master_name inst_name connections} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
      dict incr masters $master_name
      set pins {}
      foreach {pin_match pin_name net_name} [regexp -all -inline {\.(\\\S+|\w+)\s*\(\s*([^\s()]*)\s*\)} $connections] {
        dict set pins [string trimleft $pin_name \\] $net_name
      }
      if {![dict exists $supplies $master_name]} {
        lappend open_pins "$inst_name ($master_name) has no supply pin in its LEF"
        continue
      }
      foreach pin_name [dict get $supplies $master_name] {
        if {[dict exists $pins $pin_name] && [dict get $pins $pin_name] in {VDD VSS}} {
          incr connected
        } else {
          lappend open_pins "$inst_name/$pin_name"
        }
      }
    }
    compare_masters $masters $expected
    if {[llength $open_pins]} {
      view_fail "$netlist leaves [llength $open_pins] supply pins open, first [lindex $open_pins 0]"
    }
    puts "views: PASS netlist $netlist: [tcl::mathop::+ {*}[dict values $masters]] instances of [dict size $masters] masters as in the database, ports VDD and VSS, $connected supply pins on VDD or VSS and none open"
  }
}
