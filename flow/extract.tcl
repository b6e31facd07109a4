# ============================================================================
# extract.tcl
# Parasitics of a routed database, one SPEF per corner
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

# Extraction drops the router's patches from the database in memory, so this
# session never writes the database.
set ::clock_tree_built 1
open_stage $::env(INPUT_DB) {slow}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules

foreach corner {slow fast} {
  write_corner_spef $corner $::env(SPEF_PREFIX)_$corner.spef
}
