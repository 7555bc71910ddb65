source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_design [setting IN $out_dir/floorplan.odb]
set sdc_file [setting SDC ""]
read_constraints $sdc_file $report_dir/place_sdc.log

proc report_timing_at {stage} {
  global report_dir
  estimate_parasitics -placement
  # functional mode holds scan_en low
  set_case_analysis 0 [get_ports scan_en]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/${stage}_paths.rpt
  report_checks -path_delay max -group_path_count 500 -sort_by_slack -format end > $report_dir/${stage}_endpoints.rpt
  set summary $report_dir/${stage}_summary.rpt
  file delete $summary
  foreach command {report_wns report_tns {report_worst_slack -max} report_design_area} {
    tee -file $summary -append $command
  }
  unset_case_analysis [get_ports scan_en]
}

# global placement
# density 0.65: the cells of release 1.2 take 5% more area, and at 0.70 the
# first global route left M4 edges over capacity beside the row-bounds
# memories; 0.60 left more such edges than 0.65 in the fixed outline
set density [setting PLACE_DENSITY 0.65]
global_placement -timing_driven -density $density
report_timing_at global_place
write_db $out_dir/global_place.odb
write_def $out_dir/global_place.def

# scan chains and repair
source [file join $flow_dir scan_stitch.tcl]
global_connect
check_endpoints $report_dir/place_unconstrained.rpt
repair_design
report_timing_at stitched

# timing repair and legal placement
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap
unset_case_analysis [get_ports scan_en]
detailed_placement
check_placement -verbose -report_file_name $report_dir/check_placement.rpt
global_connect
report_timing_at place

check_macros
check_supplies place
write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v
