# ============================================================================
# func.sdc
# Functional mode constraints of the decoder
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# clk_smp is divided from the sample clock outside the block, so it is
# defined on its port. Its period is the grade's: 8.333 ns (the 1.92 GHz
# sample clock divided by 16, 120 MHz) in releases 1.0 and 1.1, unless the
# caller sets CLK_SMP_PERIOD_NS in the environment. The 128 MHz grade's
# stages and sign-off modes set it to 7.8125 ns (divided by 15). Every
# figure below that follows from the period is derived from this setting.
if {[info exists ::env(CLK_SMP_PERIOD_NS)]} {
  set smp_period $::env(CLK_SMP_PERIOD_NS)
  if {![string is double -strict $smp_period] || $smp_period <= 0.0} {
    error "func.sdc: CLK_SMP_PERIOD_NS is '$smp_period', not a period in ns"
  }
} else {
  set smp_period 8.333
}
set link_period 10.0

create_clock -name clk_smp  -period $smp_period  [get_ports clk_smp]
create_clock -name clk_link -period $link_period [get_ports clk_link]

set_clock_uncertainty -setup 0.25 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.30 [get_clocks clk_link]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_smp clk_link}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional clocks through both test muxes, clock gates under their enables
set_case_analysis 0 [get_ports test_mode]

# Sign-off holds scan_en at 0. The flow reads this file without SIGNOFF_MODE
# and leaves scan_en free, so that the shift paths between scan flops get
# hold repair on the functional trees.
set scan_free [expr {![info exists ::env(SIGNOFF_MODE)]}]
if {!$scan_free} {
  # Scan flops capture their functional data. scan_en itself is not timed:
  # the tester changes it only while clk_scan is stopped, as shift.sdc says.
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates and electrical limits
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set clock_ports  [get_ports {clk_smp clk_link clk_scan}]
set south_inputs [get_ports {rst_smp_n rst_link_n test_mode scan_en scan_in*}]
set west_inputs  [get_ports {pk_data* pk_valid}]
set east_inputs  [get_ports ro_ready]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $south_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $west_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $east_inputs

set_load 0.010 [get_ports {scan_out* pk_ready}]
set_load 0.050 [get_ports {ro_data* ro_valid}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the registers once the tree
# is built.
source /opt/signoff/sdc.tcl
set smp_edge  [at_mean_arrival clk_smp]
set link_edge [at_mean_arrival clk_link]

# Peak stream, west edge
set_input_delay  {*}$smp_edge -max 3.8 $west_inputs
set_input_delay  {*}$smp_edge -min 0.0 $west_inputs
set_output_delay {*}$smp_edge -max 3.8 [get_ports pk_ready]
set_output_delay {*}$smp_edge -min 0.0 [get_ports pk_ready]

# Readout, east edge
set_input_delay  {*}$link_edge -max 5.0 $east_inputs
set_input_delay  {*}$link_edge -min 0.0 $east_inputs
set_output_delay {*}$link_edge -max 5.0 [get_ports {ro_data* ro_valid}]
set_output_delay {*}$link_edge -min 0.0 [get_ports {ro_data* ro_valid}]

# Scan ports, south edge
# The scan data pins keep their timing checks while scan_en is 0. Each port
# is timed against its chain's own clock (chains 0 to 6 on clk_smp, chain 7
# on clk_link) with the shift budget's share of the period, 10 of 40 ns.
set smp_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set smp_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_share    0.25
set smp_scan_ns   [expr {$scan_share * $smp_period}]
set link_scan_ns  [expr {$scan_share * $link_period}]

set_input_delay  {*}$smp_edge  -max $smp_scan_ns  $smp_scan_in
set_input_delay  {*}$smp_edge  -min 0.0           $smp_scan_in
set_output_delay {*}$smp_edge  -max $smp_scan_ns  $smp_scan_out
set_output_delay {*}$smp_edge  -min 0.0           $smp_scan_out
set_input_delay  {*}$link_edge -max $link_scan_ns [get_ports {scan_in[7]}]
set_input_delay  {*}$link_edge -min 0.0           [get_ports {scan_in[7]}]
set_output_delay {*}$link_edge -max $link_scan_ns [get_ports {scan_out[7]}]
set_output_delay {*}$link_edge -min 0.0           [get_ports {scan_out[7]}]

# scan_en in the flow, timed against clk_smp, which clocks all but chain 7
if {$scan_free} {
  set_input_delay {*}$smp_edge -max $smp_scan_ns [get_ports scan_en]
  set_input_delay {*}$smp_edge -min 0.0          [get_ports scan_en]
  # Chain 7 shifts on clk_scan like the others. Against clk_smp its
  # enable would see the 1.3 ns between the nearest clk_smp and clk_link
  # edges, a window that never occurs in shift mode.
  set_false_path -from [get_ports scan_en] -to [get_clocks clk_link]
  # scan_en changes only between shift and capture under clk_scan, where the
  # shift constraints time it against 40 ns. Its setup against clk_smp would
  # only buffer a static net across the die, so the flow keeps its hold.
  set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Crossings between clk_smp and clk_link
# ----------------------------------------------------------------------------
# The two clocks are asynchronous but stay timed together, so that every
# path between them keeps a bound. The bound is the shorter period, that
# of clk_smp in both grades.
set crossing_ns [expr {min($smp_period, $link_period)}]

# Gray pointers of the result FIFO
set pointer_sync [get_pins {u_result_fifo.*.stage1*/D}]

# Each pointer enters the first stage of its two-flop synchronizer, whose
# capture edge has no fixed relation to the launch. The delay is held to one
# clk_smp period, so that the bits of one pointer value land within one
# capture cycle of each other.
set_max_delay $crossing_ns -ignore_clock_latency -to $pointer_sync
# Hold has no meaning between asynchronous clocks
set_false_path -hold -to $pointer_sync

# Raw resets
# The input delays only give the timer a launch clock. The bound below
# replaces every setup and recovery check from these ports.
set raw_resets [get_ports {rst_smp_n rst_link_n}]
set_input_delay {*}$smp_edge  0.0 [get_ports rst_smp_n]
set_input_delay {*}$link_edge 0.0 [get_ports rst_link_n]

# rst_smp_n and rst_link_n are asynchronous inputs. Each clears its own
# release synchronizer and enters the first stage of the other domain's
# synchronizer, so it is held to one clk_smp period.
set_max_delay $crossing_ns -ignore_clock_latency -from $raw_resets
# An asynchronous input has no hold relation to either clock
set_false_path -hold -from $raw_resets

# Reset tap to the macro write enables
# When rst_smp_n asserts, the control-store and FIFO write enables must clear
# through the tap of the clk_smp synchronizer before the reset tree reaches
# any register that feeds the address, data or mask of the same macro ports
# (specification, section 5). The project's reset order check times both
# sides of that race from the assertion at every corner. The assertion takes
# the same cells after the synchronizer's second stage as its release does,
# so the release path through the tap is held here to a bound well under the
# tree's insertion, so that the flow buffers it. This only tightens the
# paths' own setup check.
set write_tap     [get_pins u_clocks.u_smp_reset.g_tap.u_cell/X]
set write_enables [get_pins {u_sequencer.control_enable_reg/D u_sequencer.control_write_reg/D u_result_fifo.write_enable_reg/D}]
set_max_delay 2.0 -from [get_cells u_clocks.u_smp_reset.stage2_reg] -through $write_tap -to $write_enables
