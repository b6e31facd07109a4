# ============================================================================
# eco_patch.tcl
# Functional ECO on the routed database of a release
# ============================================================================
#
# The patch (flow/eco_cones.py) names new cells, their connections, the
# endpoints that they drive and the base nets that they read. This stage
# brings the cells into the routed database, rewires the endpoints, removes
# the logic that no longer drives anything, places the new cells in free
# sites beside the cells they connect to with every other cell locked,
# reroutes the nets whose pins changed, gives antennas diodes, and fills
# again. The closing rounds (flow/eco_close.tcl) repair on extractions.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] eco_frozen.tcl]

set start [clock seconds]
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set ::clock_tree_built 1
open_stage $::env(INPUT_DB)

set block [ord::get_db_block]
set db    [ord::get_db]

# flow/eco_paths.tcl reports the worst paths before and after on
# extractions

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
set cells     {}
set pins      {}
set endpoints {}
set bases     {}
set handle [open $::env(ECO_PATCH)]
foreach line [split [read $handle] "\n"] {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    cell     { lappend cells [lrange $words 1 2] }
    pin      { lappend pins [lrange $words 1 3] }
    endpoint { lappend endpoints [lrange $words 1 3] }
    base     { dict set bases [lindex $words 1] [lrange $words 2 end] }
    ""       {}
    default  { error "unknown patch line: $line" }
  }
}
close $handle
puts "patch: [llength $cells] cells, [llength $endpoints] endpoints, [dict size $bases] base nets"

# A base net is the net on its first pin that the layout still has
proc base_net {name} {
  set block [ord::get_db_block]
  foreach pin [dict get $::bases $name] {
    set slash [string last / $pin]
    set owner [string range $pin 0 [expr {$slash - 1}]]
    set term  [string range $pin [expr {$slash + 1}] end]
    if {$owner eq "port"} {
      set bterm [find_bterm $term]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        return [$bterm getNet]
      }
      continue
    }
    set inst [find_inst $owner]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $term]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "base net $name is not in the layout"
}

set start_cells [start_cells]
write_start_cells $start_cells $::env(ECO_START_CELLS)

# Base nets are resolved before any edit, since removing dead logic may take
# the pins that name them
set base_nets {}
set patch_inputs {}
dict for {name candidates} $bases {
  set net [base_net $name]
  dict set base_nets $name $net
  dict set patch_inputs [$net getName] 1
}

# The router's incremental mode starts between the removals and the new
# cells. Its antenna repair kept cells removed after the start and crashed
# on them (signal 11 in RepairAntennas::setDiodeLoc), and it refuses to
# start while a cell is unplaced (GRT-0010). So the snapshot of begin_edit
# is taken here, the endpoints move to the patch's nets and the dead logic
# goes, and the new cells come after the start.
set ::pins_before   [net_pins]
set ::places_before [inst_places]
remove_fillers

# Tie cells only where the patch needs a constant
proc tie_net {value} {
  if {[info exists ::tie_nets($value)]} {
    return $::tie_nets($value)
  }
  set block [ord::get_db_block]
  if {$value} {
    lassign $::tie_high master pin
  } else {
    lassign $::tie_low master pin
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tie$value]
  set net  [odb::dbNet_create $block eco_tie${value}_net]
  [$inst findITerm $pin] connect $net
  lappend ::new_cells $inst
  set ::tie_nets($value) $net
  return $net
}

proc patch_net {ref} {
  set block [ord::get_db_block]
  lassign [split $ref :] kind name
  switch -- $kind {
    new {
      set net [$block findNet ${name}_net]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_net]
      }
      return $net
    }
    base { return [dict get $::base_nets $name] }
    tie  { return [tie_net $name] }
  }
  error "unknown net reference $ref"
}

# Endpoints. The net each one leaves is swept below.
set left_nets {}
foreach entry $endpoints {
  lassign $entry name pin ref
  if {$name eq "-"} {
    error "an output port changes: $pin"
  }
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "endpoint $name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $ref]
  if {$old ne "NULL"} {
    lappend left_nets $old
  }
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# A net that feeds nothing but antenna diodes loses its driver, if that is
# a combinational cell, and the diodes; the driver's inputs are then looked
# at in turn. Registers, macros and clock cells stay.
proc dead_driver {net} {
  if {[llength [$net getBTerms]] || [dict exists $::patch_inputs [$net getName]]} {
    return ""
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      return ""
    }
  }
  if {$driver eq ""} {
    return ""
  }
  set master [$driver getMaster]
  if {[$master isBlock]} {
    return ""
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "CLOCK"} {
      return ""
    }
  }
  foreach pattern $::kept_masters {
    if {[string match $pattern [$master getName]]} {
      return ""
    }
  }
  return $driver
}

# Flip-flops, latches and clock gates
set kept_masters {*df* *dl* *lgcp* *sighold*}

set removed {}
set work $left_nets
while {[llength $work]} {
  set net  [lindex $work 0]
  set work [lrange $work 1 end]
  if {[catch {$net getName}]} {
    continue
  }
  set driver [dead_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {[$iterm isInputSignal] && $other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
      lappend inputs $other
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $driver} {
      lappend removed "[$inst getName] [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend work {*}$inputs
}
puts "cells removed as dead logic: [llength $removed]"

routing_setup
global_route -start_incremental

# New cells
set new_cells {}
foreach entry $cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}
foreach entry $pins {
  lassign $entry name pin ref
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  $iterm connect [patch_net $ref]
}


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells it connects to, the new ones
# by their own estimate, and the placer then moves it to the nearest free
# sites. Every start cell is locked meanwhile.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set estimate {}
foreach inst $new_cells {
  dict set estimate [$inst getName] {}
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst} {
          continue
        }
        set name [$owner getName]
        if {[dict exists $estimate $name]} {
          set point [dict get $estimate $name]
          if {![llength $point]} {
            continue
          }
        } else {
          set point [pin_point $other]
        }
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    if {[llength $xs]} {
      dict set estimate [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                              [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}

foreach inst $new_cells {
  set point [dict get $estimate [$inst getName]]
  if {![llength $point]} {
    error "no estimate for [$inst getName]"
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
# Repair waits for the closing rounds, which read an extraction of the new
# wires: estimates on placement inside the router's incremental mode
# stopped the resizer with EST-0104 (inconsistent parasitics state).
freeze_start_cells $start_cells
detailed_placement
puts "fanout buffers: [fanout_buffers $start_cells]"
detailed_placement

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The new cells are legalized, every net whose pins changed or moved is
# routed again, antennas get diodes and the gaps fill again
set rerouted [end_frozen_edit $stage]
release_start_cells $start_cells
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match FILLER_* $name]} {
    lappend added "$name [[$inst getMaster] getName]"
  }
}
set text "cells added: [llength $added]\n[join $added \n]\n"
append text "cells removed: [llength $removed]\n[join $removed \n]\n"
append text "nets rerouted: $rerouted\n"
write_report ${stage}_cells.rpt $text

# Slack waits for the extraction of the closing rounds

write_db $::env(OUTPUT_DB)
puts "$stage stage took [stage_seconds $start] s"
