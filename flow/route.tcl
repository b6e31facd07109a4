# ============================================================================
# route.tcl
# Global and detailed routing with antenna repair and fill
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set start [clock seconds]
set ::clock_tree_built 1
open_stage $out_dir/5_cts.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Antenna diodes at the macros
# ----------------------------------------------------------------------------
# Placed before the first global route (macro_diodes, flow/eco_procs.tcl),
# so that their wires stay short and low from the start
macro_diodes
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The layers and adjustments are the ones that placement judged its
# routability by
routing_setup

# Overflow that 30 rounds of rip-up leave is a placement problem, so the
# stage stops there instead of searching for hours.
pin_access
set congestion_report $report_dir/6_congestion.rpt
if {[catch {global_route -congestion_iterations 30 -congestion_report_file $congestion_report -verbose} message]} {
  write_db $out_dir/6_grt_failed.odb
  puts "Global route overflows, see $congestion_report and 6_grt_failed.odb: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# The repairs before this stage saw placement estimates, which miss the
# detours round the macro rows. On the global routes slew, capacitance,
# setup and hold are repaired, so that the routed database starts close to
# closure. The clock tree is balanced again on the extraction, since any
# edit of a balance cell here, by the resizer or by odb, left the estimator
# with invalid nets and the next repair stopped with EST-0104.
estimate_parasitics -global_routing
report_slack global

set_max_capacitance 0.27 [current_design]
set_max_transition  2.25 [current_design]
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Global-route parasitics read setup a few tenths of a nanosecond worse than
# extraction, so setup is repaired without margin here
repair_timing -setup -setup_margin 0.0 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

global_route -start_incremental
macro_diodes
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/6_congestion_repair.rpt
write_guides $out_dir/6_route.guide

estimate_parasitics -global_routing
report_slack repaired
write_report 6_global_clocks.rpt [clock_report "Clock tree after repair on global routes"]
write_db $out_dir/6_grt.odb

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set diode_cell sg13g2_antennanp

repair_antennas $diode_cell -iterations 5 -ratio_margin 10
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set drc_report $report_dir/6_route_drc.rpt
set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]

detailed_route {*}$route_args

# Nets that the router lengthened can break the antenna rule again
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas $diode_cell -iterations 1
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/6_antennas.rpt

if {![design_is_routed]} {
  error "nets are left unrouted after detailed route"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
# Decap cells next to signal wires break M1.b, so the rows take plain fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type*" [string trim $line]]} {
      incr markers
    }
  }
  close $handle
}
puts "router violations: $markers"
report_design_area

# The clock tree names some buffers and their output nets alike, which the
# SPEF reader and netlist readers cannot tell apart
name_nets_apart
write_db $out_dir/6_route.odb
puts "route stage took [stage_seconds $start] s"
