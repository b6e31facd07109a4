# ============================================================================
# settings.tcl
# Flow settings of the decoder, by stage
# ============================================================================

set top epd_decoder

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib     $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set rc_file      $platform_dir/setRC.tcl
set site         CoreSite

# Memory views come from the kit. The two-port macro is not in the flow
# platform, and the platform's single-port Liberty gives A_DOUT a maximum
# capacitance of 6.4e-14 pF, which stops the resizer.
set macro_names {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
  lappend macro_lefs $sram_dir/lef/$name.lef
  lappend macro_libs $sram_dir/lib/${name}_slow_1p08V_125C.lib
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The layout is built for the 128 MHz grade, clk_smp from the 1.92 GHz sample
# clock divided by 15, and so also serves 120 MHz. The func constraints read
# the period from the environment, where a sign-off mode may set another.
if {![info exists ::env(CLK_SMP_PERIOD_NS)]} {
  set ::env(CLK_SMP_PERIOD_NS) 7.8125
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set clock_period_ps 7812
set abc_driver      sg13g2_buf_4
set abc_load_ff     10
set tie_high        {sg13g2_tiehi L_HI}
set tie_low         {sg13g2_tielo L_LO}
set buffer_cell     {sg13g2_buf_1 A X}

# Cells barred by the platform. The root clock gates instantiate
# sg13g2_slgcp_1 by name, so the bar only keeps the mapper off it.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Delay-driven mapping against the clock period
set abc_script "+strash;ifraig;scorr;dc2;strash;dch,-f;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline of the frozen design, 3:2 at 53% starting utilization
set utilization       0.53
set core_width        2319.36
set core_height       1542.24
set die_margin_x      6.72
set die_margin_y      7.56
set macro_halo        10.0

# Routing grid, on the cells' pin grid rather than the tech LEF's pitches
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal2 Metal5}

# Macro grid, north row first. Every pin of these macros lies on the
# bottom edge, so R0 faces south and MX faces north.
#   instance pattern          master                              row     column
set macro_grid {
  {*u_sequencer*u_control*     RM_IHPSG13_1P_64x64_c2_bm_bist    north   west}
  {*u_result_fifo*u_fifo_lo*   RM_IHPSG13_2P_512x32_c2_bm_bist   north   middle}
  {*u_result_fifo*u_fifo_hi*   RM_IHPSG13_2P_512x32_c2_bm_bist   north   east}
  {u_frame0.*                  RM_IHPSG13_1P_512x64_c2_bm_bist   middle  west}
  {*u_bank0*u_ram*             RM_IHPSG13_2P_512x32_c2_bm_bist   middle  middle}
  {*u_bank1*u_ram*             RM_IHPSG13_2P_512x32_c2_bm_bist   middle  east}
  {u_frame1.*                  RM_IHPSG13_1P_512x64_c2_bm_bist   south   west}
  {*u_bank2*u_ram*             RM_IHPSG13_2P_512x32_c2_bm_bist   south   middle}
  {*u_bank3*u_ram*             RM_IHPSG13_2P_512x32_c2_bm_bist   south   east}
}
set row_orient {north R0 middle R0 south MX}
set row_align  {north top middle bottom south top}

# Planned channels in um. Whatever the core leaves over is shared out
# in these proportions. The column channels carry the north-south nets
# on Metal2 and Metal4 and hold no cells.
set column_channels   {west 80.0 east 40.0}
set column_nets       {west 100 east 70}
set row_channels      {control 230.0 datapath 500.0}
set channel_max_share 0.60

# Pin edges
set west_pins       {pk_*}
set east_pins       {ro_*}
set south_west_pins {clk_* rst_* test_mode scan_en scan_in*}
set south_east_pins {scan_out*}
set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width            0.44
set rail_via_columns      2

# Logic Metal5 pitch in rows. VDD and VSS lie half a pitch apart, so the
# count is even to keep both midway between rails.
set logic_m5_width        2.0
set logic_m5_rows         14
set logic_m5_offset       20.0
set macro_m5_width        2.0
set macro_m5_spacing      6.0
set macro_m5_pitch        16.0
set macro_m5_offset       4.0

# TopMetal1 pins of 5 um keep 5 um apart. The kit's TM2.bR asks that of
# TopMetal2 lines over 5 um wide, and the block draws no TopMetal2.
set tm1_width             5.0
set tm1_spacing           5.0
set tm1_pitch             150.0
set tm1_offset            60.0

set macro_power_pins      {VDD! VDDARRAY!}
set macro_ground_pins     {VSS!}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.70
set scan_chains     8
set link_chain      7
set scan_band       20.0
set grt_adjustment  {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set report_paths    20
