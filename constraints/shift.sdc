# ============================================================================
# shift.sdc
# Scan shift mode constraints of the decoder
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]

set_clock_uncertainty -setup 0.30 [get_clocks clk_scan]
set_clock_uncertainty -hold  0.05 [get_clocks clk_scan]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# clk_scan through both test muxes, every clock gate forced open, reset
# synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# Scan flops shift, macro enables held off. scan_en itself is not timed in
# either mode. The tester changes it only while clk_scan is stopped low and
# keeps it stable for a whole clk_scan period (40 ns) before the next rising
# edge, so every path from scan_en is static. The integration notes give
# this as a requirement on the chip's test controller.
set_case_analysis 1 [get_ports scan_en]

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
set clock_ports [get_ports {clk_smp clk_link clk_scan}]
set inputs      [get_ports {rst_smp_n rst_link_n scan_in* pk_data* pk_valid ro_ready}]
set outputs     [get_ports {scan_out* pk_ready ro_data* ro_valid}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {test_mode scan_en}]

set_load 0.010 [get_ports {scan_out* pk_ready}]
set_load 0.050 [get_ports {ro_data* ro_valid}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The tester drives every port, resets included, against clk_scan
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival clk_scan]

set_input_delay  {*}$scan_edge -max 10.0 $inputs
set_input_delay  {*}$scan_edge -min 0.0  $inputs
set_output_delay {*}$scan_edge -max 10.0 $outputs
set_output_delay {*}$scan_edge -min 0.0  $outputs

# ----------------------------------------------------------------------------
# Crossings between the two trees
# ----------------------------------------------------------------------------
# The FIFO pointers run from the clk_smp tree into synchronizers on the
# clk_link tree, and the two trees are balanced each on its own. With scan_en
# at 1 every flop takes its scan input, so these functional inputs have no
# hold requirement in shift. The scan flop's Liberty function,
# next_state = (SCE * SCD) + (SCE' * D), shows that D is never sampled with
# SCE at 1, and the scan shift simulation shifts every chain in this mode.
set_false_path -hold -to [get_pins {u_result_fifo.*.stage1*/D}]
