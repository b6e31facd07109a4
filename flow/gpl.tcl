# ============================================================================
# gpl.tcl
# Port buffers and global placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage $::env(INPUT_DB)

routing_setup
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $out_dir/4_gpl.odb
