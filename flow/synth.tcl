# ============================================================================
# synth.tcl
# Yosys synthesis to the slow-corner cell library
# ============================================================================

yosys -import
source [file join [file dirname [info script]] settings.tcl]

set out_dir     $::env(SYNTH_DIR)
set report_dir  $out_dir/reports
file mkdir $report_dir

set liberty_args {}
foreach lib [concat [list $cell_lib] $macro_libs] {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
foreach lib [concat [list $cell_lib] $macro_libs] {
  read_liberty -lib $lib
}

set rtl_dir   $::env(RTL_DIR)
set rtl_files [list $rtl_dir/epd_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {$file ni $rtl_files} {
    lappend rtl_files $file
  }
}
read_slang -D SYNTHESIS --top $top --ignore-assertions {*}$rtl_files

hierarchy -check -top $top

# Memories stay even where a unit leaves their outputs unread
setattr -set keep 1 t:RM_IHPSG13_*

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top $top -noabc

# Flops are named after their register inside its own module, before
# flattening gives the net a name from another level.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

flatten
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

setundef -zero

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load [expr {$abc_load_ff / 1000.0}]"
close $handle

abc -script $abc_script -D $clock_period_ps -constr $constraints \
  -liberty $cell_lib {*}$dont_use_args

splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
tee -o $report_dir/check.txt check -mapped
tee -o $report_dir/stat.txt stat {*}$liberty_args

# Logic cells exclude buffers and ties, as the specification counts them
set buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ties    [list [lindex $tie_high 0] [lindex $tie_low 0]]
set macros  {t:RM_IHPSG13_*}
set cells   [concat {t:*} $macros {%d}]
set logic   $cells
foreach cell [concat $buffers $ties] {
  lappend logic t:$cell %d
}
tee -o $report_dir/stat_logic.txt stat {*}$liberty_args {*}$logic

proc selection_figures {selection} {
  set count [llength [tee -q -s result.string select -list {*}$selection]]
  set text  [tee -q -s result.string stat {*}$::liberty_args {*}$selection]
  regexp {Chip area for module [^:]*: ([0-9.]+)} $text -> area
  list $count $area
}

set summary [open $report_dir/summary.txt w]
puts $summary [format "%-30s %8s %14s" "" cells "area um2"]
foreach {name selection} [list "standard cells" $cells "logic cells" $logic "macros" $macros] {
  lassign [selection_figures $selection] count area
  puts $summary [format "%-30s %8d %14.0f" $name $count $area]
}
close $summary

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
