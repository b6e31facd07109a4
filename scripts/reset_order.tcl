# ============================================================================
# reset_order.tcl
# Order of a clk_smp reset's assertion at the macro write ports, one corner
# ============================================================================
# A macro whose contents must survive a clk_smp reset (the control store and
# both FIFO macros) may take a write only with the address, data and mask of
# the word being written. The assertion is asynchronous, so it can come at
# any time of a cycle, and it changes the inputs of the port registers along
# paths of different delay. The check times every path from the falling edge
# of rst_smp_n, through the clear arcs of the registers, at one corner:
#
#   enable  the latest time at which the assertion forces the D input of an
#           enable register (one that feeds the port's MEN or WEN pin) to 0,
#           from the setup check at that register: T - slack
#   port    the earliest time at which the assertion can change the D input
#           of any other register of the port (address, data, mask, read
#           enable), from the hold check at that register: slack
#
# Both are counted from the assertion relative to the clock edge as it
# reaches the registers, with the register's setup or hold time, the clock
# uncertainty and the derates of the constraints on the side that they
# tighten, so that they compare directly.
#
# If a port register takes a changed value at edge k, the assertion came
# before edge k + hold, so an enable register that the assertion forces by
# edge k - setup takes 0 at edge k, and the macro sees no write with that
# value at edge k + 1. The port is safe when port - enable >= 0 (the margin).
#
# The enable's D input counts as forced from the latest arrival through one
# net that alone forces it to 0 in the reset state: the reset state's value of
# the net, set by case analysis with every other input unknown, must make
# the logic simulation give 0 at D. Three-valued simulation that settles at 0
# with the other inputs unknown also shows that D cannot pulse while they
# change. Paths through any other net are not counted for the enable, since
# they arrive once D is held at 0; they all count for the port registers.
#
# The func constraints are read with the raw-reset bound and hold exception
# taken out (they replace the checks that this check makes), and rst_smp_n
# falls at the clk_smp edge. A database without a clock tree is timed with
# ideal clocks.

set check_name reset_order

# ----------------------------------------------------------------------------
# Constraints without the raw-reset exceptions
# ----------------------------------------------------------------------------
proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

set work_dir_early $::env(OWN_WORK)
file mkdir $work_dir_early
set source_sdc $::env(OWN_SDC)
set kept {}
set removed 0
foreach line [split [read_text $source_sdc] "\n"] {
  if {[regexp {^\s*(set_max_delay|set_false_path)\s.*-from \$raw_resets\s*$} $line]} {
    incr removed
    continue
  }
  lappend kept $line
}
if {$removed != 2} {
  puts "reset_order: FAIL $source_sdc: $removed raw-reset exceptions found, 2 expected"
  exit 1
}
set order_sdc $work_dir_early/func_reset_order.sdc
set handle [open $order_sdc w]
puts $handle [join $kept "\n"]
close $handle
set ::env(OWN_SDC) $order_sdc

source [file join [file dirname [info script]] corner_load.tcl]

set report_file [own_require OWN_REPORT]
set run_name    [expr {[info exists ::env(OWN_RUN)] ? $::env(OWN_RUN) : ""}]

# The timer gives times in ns
proc ns {value} {
  format %.3f $value
}

# The tree builder names its buffers clkbuf* and clkload*; a database with
# none of them has no clock tree
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match "clkbuf*" [$inst getName]] || [string match "clkload*" [$inst getName]]} {
    incr clock_buffers
  }
}
if {$clock_buffers == 0} {
  unset_propagated_clock [all_clocks]
  set clocks "ideal clocks"
} else {
  set clocks "propagated clocks"
}

set_input_delay 0.0 -clock clk_smp [get_ports rst_smp_n]
set smp_period [get_property [get_clocks clk_smp] period]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
#        name            macro instance                     pins
set ports {
  control_store  u_sequencer.u_control.u_macro         A
  fifo_lo        u_result_fifo.u_fifo_lo.u_macro       B
  fifo_hi        u_result_fifo.u_fifo_hi.u_macro       B
}

# The database keeps the escapes that the timer's names leave out. A macro
# is no register here.
proc is_register {name} {
  # A port's startpoint is the top itself, which has no name
  if {$name eq ""} {
    return 0
  }
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    own_fail "instance $name is not in the database"
  }
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock]}
}

proc registers_behind {pins} {
  set registers {}
  if {[llength $pins] == 0} {
    return $registers
  }
  foreach cell [get_fanin -to $pins -flat -startpoints_only -only_cells] {
    if {[is_register [get_full_name $cell]]} {
      lappend registers [get_full_name $cell]
    }
  }
  return [lsort -unique $registers]
}

proc data_pin {register} {
  set pin [get_pins -quiet $register/D]
  if {[llength $pin] != 1} {
    own_fail "register $register has no D pin"
  }
  return $pin
}

set port_plan {}
foreach {port macro side} $ports {
  if {[llength [get_cells -quiet $macro]] != 1} {
    own_fail "no macro $macro"
  }
  set enable_pins [get_pins -quiet [list $macro/${side}_MEN $macro/${side}_WEN]]
  if {[llength $enable_pins] != 2} {
    own_fail "$macro has no ${side}_MEN and ${side}_WEN"
  }
  set other_pins [get_pins -quiet [list $macro/${side}_ADDR* $macro/${side}_DIN* $macro/${side}_BM* $macro/${side}_REN]]
  set enables [registers_behind $enable_pins]
  if {[llength $enables] == 0} {
    own_fail "$port: no register drives ${side}_MEN or ${side}_WEN"
  }
  set others {}
  foreach register [registers_behind $other_pins] {
    if {$register ni $enables} {
      lappend others $register
    }
  }
  if {[llength $others] == 0} {
    own_fail "$port: no register drives the address, data or mask"
  }
  dict set port_plan $port [list $enables $others]
  puts "reset_order: $port: [llength $enables] enable registers ([join $enables {, }]), [llength $others] address, data, mask and read registers"
}

# ----------------------------------------------------------------------------
# Nets that force an enable's D input to 0 in the reset state
# ----------------------------------------------------------------------------
# The cone is traced before the clear arcs are enabled, so that it ends at
# register outputs and ports.
proc cone_pins {pin} {
  set pins {}
  foreach cone_pin [get_fanin -to $pin -flat] {
    lappend pins [get_full_name $cone_pin]
  }
  return [lsort -unique $pins]
}

proc logic_value {pin_name} {
  sta::pin_sim_logic_value [get_pins $pin_name]
}

set enable_cones {}
foreach port [dict keys $port_plan] {
  foreach register [lindex [dict get $port_plan $port] 0] {
    if {![dict exists $enable_cones $register]} {
      dict set enable_cones $register [cone_pins [data_pin $register]]
    }
  }
}

# Reset state: rst_smp_n low, every register with an asynchronous clear at 0
# (the kit's flops all clear through RESET_B), every other register unknown
set reset_pins {}
foreach register [dict keys $enable_cones] {
  foreach cone_pin [dict get $enable_cones $register] {
    if {[regexp {^(.*)/Q$} $cone_pin -> owner]} {
      if {[is_register $owner]} {
        set clear [get_pins -quiet $owner/RESET_B]
        if {[llength $clear] != 1} {
          own_fail "register $owner has no RESET_B pin"
        }
        if {[sta::pin_sim_logic_value $clear] ne "1"} {
          lappend reset_pins $cone_pin
        }
      }
    }
  }
}
set reset_pins [lsort -unique $reset_pins]
foreach pin_name $reset_pins {
  set_case_analysis 0 [get_pins $pin_name]
}
set_case_analysis 0 [get_ports rst_smp_n]

set reset_values {}
foreach register [dict keys $enable_cones] {
  foreach cone_pin [dict get $enable_cones $register] {
    set value [logic_value $cone_pin]
    if {$value in {0 1}} {
      dict set reset_values $cone_pin $value
    }
  }
  set value [logic_value [get_full_name [data_pin $register]]]
  if {$value ne "0"} {
    own_fail "the reset state gives $register/D the value '$value', not 0: the reset does not clear the enable"
  }
}
foreach pin_name $reset_pins {
  unset_case_analysis [get_pins $pin_name]
}
unset_case_analysis [get_ports rst_smp_n]

# One net at a time, at a driver pin of the cone
set forcing {}
foreach register [dict keys $enable_cones] {
  set d_name [get_full_name [data_pin $register]]
  set nets {}
  foreach cone_pin [dict get $enable_cones $register] {
    if {![dict exists $reset_values $cone_pin] || $cone_pin eq $d_name} {
      continue
    }
    set pin [get_pins -quiet $cone_pin]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} {
      continue
    }
    set_case_analysis [dict get $reset_values $cone_pin] $pin
    if {[sta::pin_sim_logic_value [data_pin $register]] eq "0"} {
      lappend nets $cone_pin
    }
    unset_case_analysis $pin
  }
  if {[llength $nets] == 0} {
    own_fail "no single net forces $d_name to 0 in the reset state"
  }
  dict set forcing $register $nets
}

# Once a forcing net has settled, D follows it through logic alone. A path
# that passes the net and then the clear arc of a register whose output
# enters the cone again arrives after D is held, so for each forcing net the
# clear arcs of the cone's cleared registers that do not lie behind it are
# cut while it is timed.
set cone_cleared {}
foreach register [dict keys $enable_cones] {
  set cleared {}
  foreach pin_name $reset_pins {
    if {$pin_name in [dict get $enable_cones $register]} {
      lappend cleared [regsub {/Q$} $pin_name ""]
    }
  }
  dict set cone_cleared $register $cleared
}
# The registers behind a pin, through logic and through the clears of those
# registers, back to the ports
proc registers_behind_pin {pin_name} {
  set found {}
  set queue {}
  if {[regexp {^(.*)/Q$} $pin_name -> owner] && [is_register $owner]} {
    lappend queue $owner
  } else {
    foreach cell [get_fanin -to [get_pins $pin_name] -flat -startpoints_only -only_cells] {
      if {[is_register [get_full_name $cell]]} {
        lappend queue [get_full_name $cell]
      }
    }
  }
  while {[llength $queue]} {
    set register [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found $register]} {
      continue
    }
    dict set found $register 1
    set clear [get_pins -quiet $register/RESET_B]
    if {[llength $clear] && [sta::pin_sim_logic_value $clear] ne "1"} {
      foreach cell [get_fanin -to $clear -flat -startpoints_only -only_cells] {
        if {[is_register [get_full_name $cell]]} {
          lappend queue [get_full_name $cell]
        }
      }
    }
  }
  dict keys $found
}

set cut_registers {}
foreach register [dict keys $forcing] {
  foreach net_pin [dict get $forcing $register] {
    set behind [registers_behind_pin $net_pin]
    set cut {}
    foreach cleared [dict get $cone_cleared $register] {
      if {$cleared ni $behind} {
        lappend cut $cleared
      }
    }
    dict set cut_registers $register $net_pin $cut
  }
}

# ----------------------------------------------------------------------------
# Timing through the clear arcs
# ----------------------------------------------------------------------------
set sta_preset_clear_arcs_enabled 1

proc worst_path {args} {
  set path_ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    return {}
  }
  set path_end [lindex $path_ends 0]
  list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] \
       [sta::PathEnd_data_arrival_time $path_end]
}

# The clear arcs must carry the assertion at all: it reaches registers through
# the synchronizer's second stage
if {[worst_path -path_delay max -fall_from [get_ports rst_smp_n] \
       -through [get_pins u_clocks.u_smp_reset.stage2_reg/Q]] eq ""} {
  own_fail "no path from rst_smp_n through the clear arc of u_clocks.u_smp_reset.stage2_reg"
}

set rows {}
set failed 0
foreach port [dict keys $port_plan] {
  lassign [dict get $port_plan $port] enables others

  # Enable: the earliest forcing net of each register, the worst register
  set enable_time ""
  set enable_text ""
  foreach register $enables {
    set best ""
    set best_net ""
    foreach net_pin [dict get $forcing $register] {
      set cut [dict get $cut_registers $register $net_pin]
      foreach cleared $cut {
        set_disable_timing -from RESET_B -to Q [get_cells $cleared]
      }
      set path [worst_path -path_delay max -fall_from [get_ports rst_smp_n] \
                  -through [get_pins $net_pin] -to [data_pin $register]]
      foreach cleared $cut {
        unset_disable_timing -from RESET_B -to Q [get_cells $cleared]
      }
      if {$path eq ""} {
        continue
      }
      set slack [lindex $path 0]
      puts "reset_order:   $register/D forced through $net_pin by [ns [expr {$smp_period - $slack}]] ns"
      if {$best eq "" || $slack > $best} {
        set best $slack
        set best_net $net_pin
      }
    }
    if {$best eq ""} {
      own_fail "$port: the assertion reaches $register/D through no net that forces it to 0"
    }
    set time [expr {$smp_period - $best}]
    puts "reset_order: $port: $register/D forced to 0 through $best_net by [ns $time] ns (setup slack [ns $best] ns)"
    if {$enable_time eq "" || $time > $enable_time} {
      set enable_time $time
      set enable_text "$register through $best_net"
    }
  }

  # Port registers: the earliest change of any D input
  set d_pins {}
  foreach register $others {
    lappend d_pins [data_pin $register]
  }
  set path [worst_path -path_delay min -fall_from [get_ports rst_smp_n] -to $d_pins]
  if {$path eq ""} {
    own_fail "$port: the assertion reaches no address, data or mask register, so their earliest change is not known"
  }
  lassign $path port_time port_pin
  set margin [expr {$port_time - $enable_time}]
  set margin_text [ns $margin]
  set verdict [expr {$margin >= 0.0 ? "PASS" : "FAIL"}]
  set port_text "$port_pin from [ns $port_time] ns"
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts "reset_order: $port: $verdict enable cleared by [ns $enable_time] ns ($enable_text), earliest port change $port_text, margin $margin_text ns (times from the assertion, relative to the clock edge at the registers)"
  lappend rows [list $run_name $corner $port [ns $enable_time] [ns $port_time] $margin_text $verdict]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set new_file [expr {![file exists $report_file]}]
set handle [open $report_file a]
if {$new_file} {
  puts $handle [join {run corner port enable_cleared_ns port_changes_ns margin_ns verdict} "\t"]
}
foreach row $rows {
  puts $handle [join $row "\t"]
}
close $handle

if {$failed} {
  puts "reset_order: FAIL $failed of [dict size $port_plan] ports at the $corner corner ($clocks, $parasitics parasitics)"
  exit 1
}
puts "reset_order: PASS [dict size $port_plan] ports at the $corner corner ($clocks, $parasitics parasitics)"
