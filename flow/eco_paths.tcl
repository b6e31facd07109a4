# ============================================================================
# eco_paths.tcl
# Worst paths of a routed database on its extraction, in one mode
# ============================================================================
# Before and after a functional ECO: INPUT_DB with SPEF_PREFIX_slow and
# _fast.spef, written to REPORT as the five worst endpoints of each clock
# and check, then the worst path of each check in full.

source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
open_stage $::env(INPUT_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}

sta::redirect_file_begin $::env(REPORT)
puts [format "%s, %s, mode of %s: setup %.3f ns, hold %.3f ns, tns %.3f ns" $::env(INPUT_DB) \
  $::env(SPEF_PREFIX) $::env(SDC) [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 5 -format end
}
report_checks -path_delay max -fields {cap slew fanout} -digits 3
report_checks -path_delay min -fields {cap slew fanout} -digits 3
sta::redirect_file_end
puts "eco_paths: [lindex [split [read [open $::env(REPORT)]] \n] 0]"
