# ============================================================================
# ease.tcl
# Balance cells eased above clock roots whose leaves all lie among the
# latest, as a locked edit of the routed layout
# ============================================================================
# A spare flop may hang only on a clock leaf that arrives at least 50 ps
# before the latest register of its clock at the slow corner, and a
# register lies within the spare reach only if a module stands within
# 150 um of it and that module's flop within 150 um of such a leaf of the
# register's own root (specification, sections 12.2 and 12.3). A root whose
# leaves all arrive within 50 ps of its clock's latest register (the FIFO
# write side, which holds the latest arrival of clk_smp, and the tail of
# the frame root) leaves its registers with no usable leaf. The balance
# cell nearest above such leaves is eased to the next faster cell of the
# balance set, for every root and clock where it occurs.
#
# The edit is locked: every cell of the input database keeps its place,
# an eased cell keeps its origin (each faster cell of the set is as wide or
# narrower), and only the eased cells' nets are routed again while every
# other clock net keeps its wires. The closing rounds that follow
# (flow/eco_close.sh) keep the same cells locked, so that each repair adds
# cells of its own and reroutes only their nets.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] eco_frozen.tcl]
source [file join [file dirname [info script]] grade_procs.tcl]

set start [clock seconds]
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set ::clock_tree_built 1
open_stage $::env(INPUT_DB)

foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set fanout_limit 8
report_slack before

set start_cells [start_cells]
write_start_cells $start_cells $::env(ECO_START_CELLS)

# ----------------------------------------------------------------------------
# Leaves among the latest
# ----------------------------------------------------------------------------
# A module's centre within R of a register and its flop within R of a
# usable leaf place that leaf within 2R of the register, so a register
# whose root has no usable leaf within 2R (300 um) is stranded by its
# leaves, whatever places the plan finds; one farther from every place is
# the plan's to cover, and easing its root would move its registers' clock
# for no gain. The balance cell nearest above each leaf of a stranded
# register's root within 2R is eased one step, while no register below it
# then arrives earlier than the closing rounds' early floor, and the
# arrivals are taken again after each pass, since the latest register
# moves. Arrivals here are midway between early and late, so the 50 ps of
# the late arrival are 48 ps here, and the guard leaves 30 ps for the
# rounds that follow.
set spare_reach    300.0
set spare_margin   0.048
set spare_guard    0.03
set spare_passes   4

proc stranded_root {net} {
  for {set seen 0} {$seen < 64} {incr seen} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9]|dlyb)_} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return ""
}

proc stranded_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaves that the spare plan can use, as the plan reads them: fewer than
# eight loads, no tap, no macro and no scheduled register below
proc spare_leaf_ok {net scheduled} {
  set driver [[$net getFirstOutput] getInst]
  if {[string match clktap_* [$driver getName]] || [string match clkskew_* [$driver getName]]} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
    if {[dict exists $scheduled [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]} {
      return 0
    }
  }
  expr {$loads < $::fanout_limit}
}

# {cells count}: the balance cells to ease, each with its clock, and the
# number of stranded registers
proc stranded_cells {scheduled} {
  set block [ord::get_db_block]
  set reach [dbu $::spare_reach]
  set cells {}
  set stranded 0
  dict for {clock pins} [register_arrivals slow] {
    set latest    [tcl::mathfunc::max {*}[dict values $pins]]
    set threshold [expr {$latest - $::spare_margin - $::spare_guard}]
    # Leaves of each root with their points and latest arrival
    set leaves {}
    set registers {}
    dict for {name time} $pins {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set key [$net getName]
      if {![dict exists $leaves $key]} {
        dict set leaves $key [dict create root [stranded_root $net] time $time \
          points [list [stranded_center [$net getFirstOutput]]] ok [spare_leaf_ok $net $scheduled]]
      }
      dict set leaves $key time [expr {max([dict get $leaves $key time], $time)}]
      dict set leaves $key points [concat [dict get $leaves $key points] [list [stranded_center $iterm]]]
      lappend registers [list [dict get $leaves $key root] [stranded_center $iterm]]
    }
    set by_root {}
    dict for {key leaf} $leaves {
      dict lappend by_root [dict get $leaf root] $key
    }
    foreach entry $registers {
      lassign $entry root point
      lassign $point x y
      set near {}
      set served 0
      foreach key [dict get $by_root $root] {
        set within 0
        foreach leaf_point [dict get $leaves $key points] {
          if {abs([lindex $leaf_point 0] - $x) + abs([lindex $leaf_point 1] - $y) <= $reach} {
            set within 1
            break
          }
        }
        if {!$within || ![dict get $leaves $key ok]} {
          continue
        }
        if {[dict get $leaves $key time] <= $threshold} {
          set served 1
          break
        }
        lappend near $key
      }
      if {$served} {
        continue
      }
      incr stranded
      foreach key $near {
        # The balance cell nearest above the leaf
        set net [$block findNet $key]
        for {set seen 0} {$seen < 64} {incr seen} {
          set inst [[$net getFirstOutput] getInst]
          if {[string match clkbal_* [$inst getName]]} {
            dict set cells [$inst getName] $clock
            break
          }
          if {![passes_clock $inst] || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            break
          }
          set net [[$inst findITerm A] getNet]
        }
      }
    }
    puts [format "%-8s latest %.3f ns, leaves after %.3f ns are among the latest" $clock $latest $threshold]
  }
  list $cells $stranded
}

# One step faster, kept when no register below then arrives before the
# early floor of the closing rounds and no loop register hangs below
proc ease_stranded {name clock scheduled} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  set index [lsearch $::balance_cells $master]
  if {$index <= 0} {
    puts [format "%-22s %-22s kept, the fastest of the set" $name $master]
    return 0
  }
  set below [registers_below $inst]
  foreach pin $below {
    if {[dict exists $scheduled $pin]} {
      puts [format "%-22s %-22s kept, a scheduled register hangs below" $name $master]
      return 0
    }
  }
  set pins [dict get [register_arrivals slow] $clock]
  set values  [dict values $pins]
  set latest  [tcl::mathfunc::max {*}$values]
  set floor   [expr {max($latest - $::early_spread + $::early_aim, [mean $values] - $::early_window)}]
  replace_cell $name [lindex $::balance_cells [expr {$index - 1}]]
  set earliest 1e9
  foreach pin $below {
    set earliest [expr {min($earliest, [pin_arrival [lindex [dict get $::register_limit $pin] 1] slow])}]
  }
  if {$earliest < $floor} {
    replace_cell $name $master
    puts [format "%-22s %-22s kept, %d registers would arrive at %.3f ns, before the floor %.3f ns" \
      $name $master [llength $below] $earliest $floor]
    return 0
  }
  puts [format "%-22s %-22s eased to %s, %d registers, earliest %.3f ns" $name $master \
    [lindex $::balance_cells [expr {$index - 1}]] [llength $below] $earliest]
  return 1
}

# registers_below finds the registers through ::register_limit
late_balance_cells
set scheduled_registers [loop_registers]
lassign [stranded_cells $scheduled_registers] stranded_balance stranded_count
puts "registers whose leaves lie among the latest: $stranded_count, balance cells above them: [dict size $stranded_balance]"

# ----------------------------------------------------------------------------
# Locked edit
# ----------------------------------------------------------------------------
set ::hold_clocks 1
set eased_cells {}
begin_edit
freeze_start_cells $start_cells
for {set pass 1} {$pass <= $spare_passes && [dict size $stranded_balance]} {incr pass} {
  set eased 0
  dict for {name clock} $stranded_balance {
    if {[ease_stranded $name $clock $scheduled_registers]} {
      incr eased
      dict set eased_cells $name 1
    }
  }
  lassign [stranded_cells $scheduled_registers] stranded_balance stranded_count
  puts "pass $pass: $eased balance cells eased, registers among the latest: $stranded_count"
  if {!$eased} {
    break
  }
}
puts "balance cells eased: [dict size $eased_cells] ([join [dict keys $eased_cells] { }])"
set rerouted [end_frozen_edit $stage]
release_start_cells $start_cells
global_connect
puts "nets rerouted by the easing: $rerouted"

report_slack after
write_db $::env(OUTPUT_DB)
puts "$stage stage took [stage_seconds $start] s"
