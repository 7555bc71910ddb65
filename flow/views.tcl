# hand-off views, one session each
# VIEW_CORNER slow, typical or fast writes that corner's Liberty view and its
# SPEF; each corner is written in a session of its own, because with several
# corners loaded the fast view takes the slow corner's clock-to-output. The
# slow session also writes the LEF, the netlist and the GDS. VIEW_CORNER func
# or shift writes the SDC of that sign-off mode.
set view [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set mode_view [expr {$view in {func shift}}]
set tag [expr {$mode_view ? $view : [dict get {slow SS typical TT fast FF} $view]}]

# the setup loads a single corner from LIB_SLOW, so the view's corner takes
# its place
set ::env(CORNERS) slow
if {!$mode_view} {
  set ::env(LIB_SLOW) $::env([dict get {slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST} $view])
}
source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_design [setting IN $out_dir/final.odb]
set view_dir [file join $out_dir views]
file mkdir $view_dir

# the SDC of a mode, as signed off, driver and loads included; its port
# budgets count from the clock's mean arrival on the extracted wires
if {$mode_view} {
  read_spef $out_dir/final.spef
  set ::clock_tree_built 1
  read_constraints [setting [string toupper $view]_SDC flow/constraints/$view.sdc] $report_dir/views_sdc_$view.log
  write_sdc -no_timestamp $view_dir/${design}_$view.sdc
  exit
}

set ::clock_tree_built 1

# constraints without the board's driver
# a driving cell on the clock port would enter every arc of the view
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
read_constraints [setting FUNC_SDC flow/constraints/func.sdc] $report_dir/views_sdc_$view.log
rename set_driving_cell {}
rename board_driving_cell set_driving_cell
read_spef $out_dir/final.spef

write_timing_model -library_name ${design}_$tag $view_dir/${design}_$tag.lib
# ASAP7 has one set of extraction rules, so each corner's SPEF is the same
# extraction
file copy -force $out_dir/final.spef $view_dir/${design}_$tag.spef

# views of every corner
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $view_dir/$design.v
  file copy -force $out_dir/final.gds $view_dir/$design.gds
}
