# hand-off views of one corner
# each corner is written in a session of its own, because with several
# corners loaded the fast view takes the slow corner's clock-to-output
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set tag [dict get {slow SS typical TT fast FF} $view_corner]

# the setup loads a single corner from LIB_SLOW, so the view's corner takes
# its place
set ::env(CORNERS) slow
set ::env(LIB_SLOW) $::env([dict get {slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST} $view_corner])
source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_design [setting IN $out_dir/final.odb]
set ::clock_tree_built 1

# constraints without the board's driver
# a driving cell on the clock port would enter every arc of the view
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
read_constraints [setting FUNC_SDC flow/constraints/func.sdc] $report_dir/views_sdc_$view_corner.log
rename set_driving_cell {}
rename board_driving_cell set_driving_cell
read_spef $out_dir/final.spef

set view_dir [file join $out_dir views]
file mkdir $view_dir
write_timing_model -library_name ${design}_$tag $view_dir/${design}_$tag.lib

# views of every corner
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $view_dir/$design.v
  write_sdc -no_timestamp $view_dir/$design.sdc
  file copy -force $out_dir/final.spef $view_dir/$design.spef
  file copy -force $out_dir/final.gds $view_dir/$design.gds
}
