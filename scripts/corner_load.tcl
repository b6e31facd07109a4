# ============================================================================
# corner_load.tcl
# One corner of the layout with parasitics and constraints
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

proc own_fail {reason} {
  puts "$::check_name: FAIL $reason"
  exit 1
}

proc own_require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    own_fail "$name is not set"
  }
  return $::env($name)
}

# ----------------------------------------------------------------------------
# Corner views
# ----------------------------------------------------------------------------
#            cell view                       macro view         RC scale
set corner_views {
  slow  sg13g2_stdcell_slow_1p08V_125C  slow_1p08V_125C   1.12
  typ   sg13g2_stdcell_typ_1p20V_25C    typ_1p20V_25C     1.00
  fast  sg13g2_stdcell_fast_1p32V_m40C  fast_1p32V_m55C   0.88
}

set corner [own_require OWN_CORNER]
if {![dict exists $corner_views $corner]} {
  own_fail "unknown corner $corner"
}
set position [lsearch -exact $corner_views $corner]
lassign [lrange $corner_views [expr {$position + 1}] [expr {$position + 3}]] cell_view macro_view rc_scale

set odb_file [own_require OWN_ODB]
if {![file exists $odb_file]} {
  own_fail "$odb_file does not exist"
}

# The macro masters are known only from the database, so it is read into a
# scratch database first.
set scratch [odb::dbDatabase_create]
odb::read_db $scratch $odb_file
set macro_masters {}
foreach lib [$scratch getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
odb::dbDatabase_destroy $scratch

set libraries [list $platform_dir/lib/$cell_view.lib]
foreach master $macro_masters {
  lappend libraries $sram_lib_dir/${master}_$macro_view.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    own_fail "no Liberty view $library"
  }
  read_liberty $library
}
read_db $odb_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# extract     OpenRCX with the platform's rules
# placement   estimates from placement, for a database without wires
# FILE.spef   a SPEF that the flow wrote for this corner
set parasitics [own_require OWN_PARASITICS]
set work_dir   [own_require OWN_WORK]
file mkdir $work_dir

if {$parasitics eq "extract"} {

  # OpenRCX takes resistance from the platform's rules, which hold no via
  # values, so the SPEF has no via resistance whatever the database's cut
  # layers say
  # The platform's rules are nominal. Capacitance is scaled to the spread of
  # the kit's maximum and minimum rule sets, as for sign-off's corners.
  set spef_file $work_dir/$corner.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file.raw
  set handle [open $spef_file.raw]
  set text [read $handle]
  close $handle
  file delete $spef_file.raw
  if {[string first "*D_NET" $text] < 0} {
    own_fail "extraction found no routed net in $odb_file"
  }
  set text [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $rc_scale PF"]
  set handle [open $spef_file w]
  puts -nonewline $handle $text
  close $handle
  read_spef $spef_file

} elseif {$parasitics eq "placement"} {

  source $platform_dir/setRC.tcl
  set spef_file ""

} elseif {[file exists $parasitics]} {

  set spef_file $parasitics
  read_spef $spef_file

} else {
  own_fail "parasitics $parasitics: neither extract, placement nor a SPEF file"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode as sign-off reads it (scan_en held at 0 in func), with port
# budgets at the mean register arrival of the built tree
set sdc_file [own_require OWN_SDC]
set mode     [own_require OWN_MODE]
if {$mode ni {func shift}} {
  own_fail "unknown mode $mode"
}
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
}
