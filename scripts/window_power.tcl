set_thread_count $::env(THREADS)

# technology and cells
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library $::env(LIB_TYPICAL) {
  read_liberty $library
}

# layout
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
# the clock tree is in place, so the constraints propagate the clocks
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# activity of one window
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation

# totals and the memories on their own
report_power -digits 6
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
puts "memories [llength $memories]"
report_power -digits 6 -instances $memories

# standard cells by master
# masters without a liberty view (fillers, taps) draw nothing and are left out
set masters [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name !~ fakeram*"] {
  dict lappend masters [get_property $cell ref_name] $cell
}
dict for {master cells} $masters {
  if {[get_lib_cells -quiet */$master] eq ""} {
    continue
  }
  puts "master $master [llength $cells]"
  report_power -digits 6 -instances $cells
}
