set out $env(SYNTH_DIR)
set_thread_count $env(THREADS)

# libraries
# the SRAMs come last, since the first library sets the units
read_liberty {*}$env(LIB_SLOW)
read_lef {*}$env(TECH_LEF) {*}$env(CELL_LEFS) {*}$env(MACRO_LEFS)
source $env(PLATFORM_DIR)/setRC.tcl

# plain flops only where a scan twin exists, no scan flops, and none of the narrow
# cells that crowd the routing
set_dont_use {DFFHQx4_* DFFLQ* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers as written, so that later checks pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
read_slang -top $env(DESIGN) -G XBAR_LANES=$env(XBAR_LANES) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist $out/$env(DESIGN).v

# figures
report_results
report_cell_usage -flat

set cells [get_cells -filter "ref_name =~ *_ASAP7_75t_*" *]
set flops [get_cells -filter "ref_name =~ DFF*" *]
set macros [get_cells -filter "ref_name =~ fakeram*" *]
proc total_area {cells} {
  set area 0.0
  foreach cell $cells {
    set area [expr {$area + [get_property $cell area]}]
  }
  return $area
}

set summary [open $out/summary.txt w]
puts $summary "lanes $env(XBAR_LANES)"
puts $summary "cells [llength $cells]"
puts $summary "flops [llength $flops]"
puts $summary "macros [llength $macros]"
puts $summary [format "cell_area_um2 %.1f" [total_area $cells]]
puts $summary [format "macro_area_um2 %.1f" [total_area $macros]]
foreach {flavour suffix} {lvt _L rvt _R slvt _SL} {
  set count [llength [get_cells -filter "ref_name =~ *_ASAP7_75t$suffix" *]]
  puts $summary [format "%s_pct %.1f" $flavour [expr {100.0 * $count / [llength $cells]}]]
}
close $summary
