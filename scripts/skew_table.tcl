# ============================================================================
# skew_table.tcl
# Clock arrivals of one corner against the schedule
# ============================================================================

set check_name skew_table
source [file join [file dirname [info script]] corner_load.tcl]

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# Value of a {corner seconds} dict, with one corner loaded
proc single {corners} {
  lindex [dict values $corners] 0
}

# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------
set schedule_file [own_require OWN_SCHEDULE]
if {![file exists $schedule_file]} {
  own_fail "$schedule_file does not exist"
}
set handle [open $schedule_file]
set header [gets $handle]
if {[lrange [split $header "\t"] 0 1] ne {pin offset_ns}} {
  own_fail "$schedule_file: header '$header', pin and offset_ns expected"
}
set schedule {}
set line_number 1
while {[gets $handle line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] || [string trim [lindex $fields 2]] eq ""} {
    own_fail "$schedule_file:$line_number: unparsed line '$line'"
  }
  lappend schedule $fields
}
close $handle

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------
# Arrival is midway between the early and the late path, the definition of
# the port budgets. Macros are no registers here.
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
if {[dict size $registers] == 0} {
  own_fail "no register has a propagated clock arrival"
}
set lines {}
dict for {clock pins} $registers {
  set values {}
  dict for {pin corners} $pins {
    lappend values [single $corners]
  }
  set mean($clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend lines [join [list mean $clock [llength $values] [ns $mean($clock)]] "\t"]
}

# ----------------------------------------------------------------------------
# Scheduled pins
# ----------------------------------------------------------------------------
set scheduled {}
foreach row $schedule {
  lassign $row pattern target reason
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    own_fail "schedule pin $pattern matches no pin"
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    dict set scheduled $name 1
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict size $arrivals] != 1} {
      own_fail "$name has [dict size $arrivals] rising clock arrivals, one expected"
    }
    set clock [lindex [dict keys $arrivals] 0]
    if {![info exists mean($clock)]} {
      own_fail "$name is clocked by $clock, which reaches no register"
    }
    set arrival [single [dict get $arrivals $clock]]
    lappend lines [join [list pin $pattern $target $name $clock [ns $arrival] [ns [expr {$arrival - $mean($clock)}]]] "\t"]
  }
}

# ----------------------------------------------------------------------------
# Skew outside the schedule
# ----------------------------------------------------------------------------
dict for {clock pins} $registers {
  set values {}
  dict for {pin corners} $pins {
    if {![dict exists $scheduled [get_full_name $pin]]} {
      lappend values [single $corners]
    }
  }
  if {[llength $values] == 0} {
    own_fail "every register of $clock is in the schedule"
  }
  set values [lsort -real $values]
  set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend lines [join [list skew $clock [llength $values] [ns [lindex $values 0]] [ns [lindex $values end]] [ns $average]] "\t"]
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
# Latest arrival from the port at any clock pin, macros included, with the
# derates of the SDC
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  dict for {key time} [::clock_arrival::edges $vertex $edge max] {
    set clock [lindex $key 0]
    if {![info exists latest($clock)] || $time > $latest($clock)} {
      set latest($clock) $time
      set latest_pin($clock) [get_full_name $pin]
    }
  }
}
foreach clock [lsort [array names latest]] {
  lappend lines [join [list insertion $clock [ns $latest($clock)] $latest_pin($clock)] "\t"]
}

# ----------------------------------------------------------------------------
# Corner table
# ----------------------------------------------------------------------------
set source [expr {$parasitics in {extract placement} ? $parasitics : "spef $parasitics"}]
set output $work_dir/skew_$corner.tsv
set handle [open $output w]
puts $handle [join [list corner $corner $odb_file $source] "\t"]
puts $handle [join $lines "\n"]
close $handle
puts "skew_table: $corner corner written to $output"
