# ============================================================================
# grade_paths.tcl
# Every failing endpoint of a routed database at one corner, in one mode
# ============================================================================
# INPUT_DB read with the corner's SPEF (SPEF_PREFIX_CORNER.spef) and SDC,
# one corner loaded, as sign-off times it. REPORT gets a summary line, the
# worst setup path out of each macro, the five worst endpoints of each
# check with its worst path, the failing endpoints of each check (at most
# 200), and each one's path with cap, slew and fanout. The 128 MHz grade's
# plan reads it on release 1.1's database with CLK_SMP_PERIOD_NS set.

source [file join [file dirname [info script]] corners.tcl]

set corner $::env(CORNER)
set ::clock_tree_built 1
open_stage $::env(INPUT_DB) [list $corner]
read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [format "%s %.4f ns" [get_name $clock] [get_property $clock period]]
}
sta::redirect_file_begin $::env(REPORT)
puts [format "%s at the %s corner, %s (%s): setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" \
  [file tail $::env(INPUT_DB)] $corner [file tail $::env(SDC)] [join $clocks ", "] \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
# The worst setup path out of each macro, for the memory budgets
puts "worst setup path from each macro:"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]] {
  set name [$inst getName]
  set ends [find_timing_paths -from [get_cells $name] -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    puts [format "  %-40s %-34s no timed path" $name [[$inst getMaster] getName]]
    continue
  }
  set end [lindex $ends 0]
  puts [format "  %-40s %-34s %8.3f ns to %s" $name [[$inst getMaster] getName] [get_property $end slack] \
    [get_full_name [get_property $end endpoint]]]
}
# The five worst endpoints of each check and its worst path in full, failing
# or not
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 5 -format end
  report_checks -path_delay $delay -fields {cap slew fanout} -digits 3
}
foreach delay {max min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0]
  puts "[expr {$delay eq {max} ? {setup} : {hold}}] failing endpoints: [llength $ends]"
  # A report frees the path ends that find_timing_paths returned, so the
  # endpoints are named first
  set pins {}
  foreach end $ends {
    puts [format "  %8.3f  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    lappend pins [get_full_name [get_property $end endpoint]]
  }
  foreach pin $pins {
    report_checks -path_delay $delay -to [get_pins $pin] -fields {cap slew fanout} -digits 3
  }
}
sta::redirect_file_end
puts "grade_paths: [lindex [split [read [open $::env(REPORT)]] \n] 0]"
