# Procedures that run the router's own commands and options, or read its
# messages. The layout scripts (flow/*.tcl) source this file through
# flow/setup.tcl and call these procedures by name; everything else in them is
# OpenROAD's. README.rst lists what each procedure runs and the OpenROAD
# commands that would stand in for it.

# gcell edges over capacity that a global route reported in its log, 0 if none
proc global_route_overflow {log} {
  if {[regexp {GRT-9010\] ([0-9]+) gcell edges exceed} $log -> overflow]} {
    return $overflow
  }
  return 0
}

# edges over capacity with no track left: an excess over the adjusted
# capacity alone is reported as having free tracks
proc global_route_short_edges {log} {
  set overflow [global_route_overflow $log]
  if {$overflow > 0 && [regexp {GRT-9010\] [0-9]+ gcell edges exceed[^\n]*all have free tracks} $log]} {
    return 0
  }
  return $overflow
}

# the clock tree, with the skew at the sinks bounded
proc build_clock_tree {max_skew} {
  clock_tree_synthesis -max_skew $max_skew
}

# port buffers stay through every later repair
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# detailed route, then the router's own clean-up passes; a time limit in
# seconds when above 0
proc route_detailed {drc_report {time_limit 0}} {
  set options [list -output_drc $drc_report -verbose 1]
  if {$time_limit > 0} {
    lappend options -droute_time_limit $time_limit
  }
  detailed_route {*}$options
  finish_route
}

# design-rule check of the routed wires alone, written to a report
proc check_routed_drc {drc_report} {
  detailed_route -check_only -output_drc $drc_report
}

# extraction of the routed wires, handed to the timer for every corner
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# repair of setup and hold on extracted wires: each round sizes and buffers,
# legalises, routes the changed nets again and extracts them
proc repair_on_routed_wires {hold_margin rules} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}

# the same repair for a revision of a routed layout: setup only on paths under
# the margin, by sizing and buffering, with no cell moved, no logic rebuilt
# and no register copied; hold only where an end misses the margin
proc revise_on_routed_wires {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -repair_args {-few_cells -skip_remap -skip_cell_moves -copy_registers off} \
    -hold_args {-hold_missed_only}
}
