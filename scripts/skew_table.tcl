# ============================================================================
# skew_table.tcl
# Clock arrivals of one mode and corner
# ============================================================================

set check_name skew_table
source [file join [file dirname [info script]] corner_load.tcl]

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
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
# Clock pins
# ----------------------------------------------------------------------------
# Every register and macro clock pin with its arrival midway between the
# early and the late path (the definition of the port budgets) and its late
# arrival with the derates of the SDC. Clock gates are no sinks.
report_worst_slack -max
set macro_masters [::clock_arrival::macros]
set lines {}
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  set name [get_full_name $pin]
  set macro [expr {[[[$pin instance] cell] name] in $macro_masters}]
  set late {}
  dict for {key time} [::clock_arrival::edges $vertex $edge max] {
    set clock [lindex $key 0]
    if {![dict exists $late $clock] || $time > [dict get $late $clock]} {
      dict set late $clock $time
    }
  }
  dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
    if {![dict exists $late $clock]} {
      own_fail "$name has no late $clock arrival"
    }
    set middle [lindex [dict values $corners] 0]
    lappend lines [join [list sink $name $clock [ns $middle] [ns [dict get $late $clock]] $macro] "\t"]
    dict set sinks $name 1
  }
}
if {[dict size $sinks] == 0} {
  own_fail "no clock pin has a propagated clock arrival"
}

# ----------------------------------------------------------------------------
# Scheduled pins
# ----------------------------------------------------------------------------
foreach row $schedule {
  lassign $row pattern target reason
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    own_fail "schedule pin $pattern matches no pin"
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $sinks $name]} {
      own_fail "schedule pin $name has no clock arrival in $mode mode"
    }
    lappend lines [join [list scheduled $pattern $target $name] "\t"]
  }
}

# ----------------------------------------------------------------------------
# Corner table
# ----------------------------------------------------------------------------
set source [expr {$parasitics in {extract placement} ? $parasitics : "spef $parasitics"}]
set output $work_dir/skew_${mode}_$corner.tsv
set handle [open $output w]
puts $handle [join [list corner $corner $mode $odb_file $source] "\t"]
puts $handle [join $lines "\n"]
close $handle
puts "skew_table: $mode mode, $corner corner written to $output"
