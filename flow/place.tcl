# ============================================================================
# place.tcl
# Scan stitching, electrical repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

load_stage $::env(INPUT_DB)
set block [ord::get_db_block]

routing_setup
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains follow the global placement, before repair buffers scan_en
set smp_flops  {}
set link_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  switch $port {
    clk_smp  {lappend smp_flops $inst}
    clk_link {lappend link_flops $inst}
    default  {error "[$inst getName] is clocked from $port"}
  }
}

set band   [dbu $scan_band]
set chains [split_units [serpentine [scan_units $smp_flops] $band] [expr {$scan_chains - 1}]]
lappend chains [concat {*}[serpentine [scan_units $link_flops] $band]]

set scan_enable [port_net scan_en]
set text "Scan chains\n"
append text [format "%-6s %-9s %7s %12s  %s\n" chain clock flops "length um" "last flop"]
set handle [open $report_dir/scan_chains.txt w]
for {set index 0} {$index < $scan_chains} {incr index} {
  set flops [lindex $chains $index]
  stitch_chain $index $flops
  foreach flop $flops {
    [$flop findITerm SCE] connect $scan_enable
    puts $handle "$index [$flop getName]"
  }
  set clock [expr {$index == $link_chain ? "clk_link" : "clk_smp"}]
  append text [format "%-6d %-9s %7d %12.0f  %s\n" $index $clock [llength $flops] \
    [chain_length $index $flops] [[lindex $flops end] getName]]
}
close $handle
write_report scan.txt $text

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -verbose
report_floating_nets -verbose

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out_dir/4_place.odb

# ----------------------------------------------------------------------------
# Timing, slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement

set text    "Setup timing after placement, slow corner\n"
append text [format "%-22s %8.3f ns\n" "worst slack" [sta::worst_slack -max]]
append text [format "%-22s %8.3f ns\n\n" "total negative slack" [sta::total_negative_slack -max]]
append text [format "%8s  %-60s %s\n" slack startpoint endpoint]
set paths [find_timing_paths -path_delay max -group_path_count $report_paths -sort_by_slack]
foreach path [lrange $paths 0 [expr {$report_paths - 1}]] {
  append text [format "%8.3f  %-60s %s\n" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
write_report 4_place_timing.txt $text

report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} \
  > $report_dir/4_place_worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/4_place_electrical.txt

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------
global_route -allow_congestion -verbose -congestion_iterations 20 -congestion_report_file $report_dir/4_place_congestion.rpt
report_design_area

# ----------------------------------------------------------------------------
# Static IR estimate
# ----------------------------------------------------------------------------
# Vectorless activity, no clock tree and every TopMetal1 pin a source, so
# this only checks the grid's proportions against the 3% limit.
tee -file $report_dir/4_place_power.txt -quiet {report_power}
file delete $report_dir/4_place_ir.txt
foreach net {VDD VSS} {
  tee -file $report_dir/4_place_ir.txt -append [list analyze_power_grid -net $net]
}
