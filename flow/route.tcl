# both corners from the clock tree on
if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) "slow fast"
}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir report.tcl]

load_design [setting IN $out_dir/cts.odb]
set sdc_file [setting SDC ""]
set ::clock_tree_built 1
read_constraints $sdc_file $report_dir/route_sdc.log
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* HB*}
set block [ord::get_db_block]

# global route
# the row-bounds memories block M1 to M4, so wires across their column have
# M6 alone. M2 carries little beside the rails, yet any cut there left single
# edges over capacity. Both layers keep all of their tracks
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers [setting LAYER_ADJUSTMENT 0.20]
set_global_routing_layer_adjustment M2 [setting M2_ADJUSTMENT 0.0]
set_global_routing_layer_adjustment M6 [setting M6_ADJUSTMENT 0.0]

# the run stops here on any edge over the adjusted capacity, before detailed
# routing is paid for, since the 20% kept back is the room that detailed
# routing and later revisions need. A given count of rounds keeps the router
# from ending early on a few edges
proc route_globally {report} {
  if {[catch {tee -variable ::groute_log [list global_route -congestion_iterations 50 \
                                            -congestion_report_file $report -verbose]} message]} {
    stage_fail "global route: $message, see $report"
  }
  return [global_route_overflow $::groute_log]
}

# cells within 1.5 um of an edge left over the adjusted capacity get a site of
# padding on each side, up to three rounds. Such edges lie on the columns of
# the M5 straps, whose via stacks take M4 tracks, where the logic is densest
proc spread_congestion {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin 1.5
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {-> x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    set left [expr {round(($x0 - $margin) * $dbu)}]
    set right [expr {round(($x1 + $margin) * $dbu)}]
    set bottom [expr {round(($y0 - $margin) * $dbu)}]
    set top [expr {round(($y1 + $margin) * $dbu)}]
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        lappend names [$inst getName]
      }
    }
  }
  set names [lsort -unique $names]
  puts "spreading [llength $names] cells around the edges over the adjusted capacity"
  set_placement_padding -instances [get_cells $names] -left 1 -right 1
  detailed_placement
}

set overflow [route_globally $report_dir/congestion.rpt]
for {set round 1} {$overflow > 0 && $round <= 3} {incr round} {
  file copy -force $report_dir/congestion.rpt $report_dir/congestion_$round.rpt
  spread_congestion $report_dir/congestion_$round.rpt
  set overflow [route_globally $report_dir/congestion.rpt]
}
if {$overflow > 0} {
  stage_fail "global route leaves $overflow gcell edges over the adjusted capacity, see $report_dir/congestion.rpt"
}
report_wire_length -summary -global_route > $report_dir/groute_wire_length.rpt
estimate_parasitics -global_routing
report_modes groute

# repair on global routes
# slew to a margin: sign-off reads slew up to 5% above the flow's
# extraction, and the worst slew at sign-off is to stay 5% inside the limit
global_route -start_incremental
repair_design -slew_margin [setting SLEW_MARGIN 10]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap
unset_case_analysis [get_ports scan_en]
# hold to 2 ps only: the repair on extracted wires below takes the margin
# that bounds the gap to sign-off. This estimate overstated the sign-off's
# slack at ends near zero by up to 15 ps (SRAM write data), but a margin that
# large here added a tenth more hold cells for little gain
unset_dont_use {HB*}
repair_timing -hold -hold_margin [setting GROUTE_HOLD_MARGIN 2]
set_dont_use {HB*}
detailed_placement
check_placement -verbose -report_file_name $report_dir/route_check_placement.rpt
tee -variable ::groute_log {global_route -end_incremental}
set overflow [global_route_overflow $::groute_log]
if {$overflow > 0} {
  stage_fail "repaired global route leaves $overflow gcell edges over the adjusted capacity"
}
estimate_parasitics -global_routing
report_modes groute_repaired
report_clocks groute_repaired
report_hold_cells groute_repaired

# antennas
repair_antennas
check_antennas -report_file $report_dir/groute_antennas.rpt
write_db $out_dir/groute.odb

# detailed route
route_detailed $report_dir/route_drc.rpt [setting ROUTE_TIME_LIMIT 0]

# repair on extracted wires
# one pass a mode, because with scan_en free its reg_clk budget meets the
# bound on crossings into clk and reads as a miss of 2 ns that no mode has.
# Hold to 5 ps, the largest amount by which this extraction overstated the
# sign-off's hold slack at an end left within 10 ps of zero (SRAM write data).
# Buffers only, no delay cells: no slew repair follows, and a delay cell
# added here reached 0.3214 ns on its routed wire in release 1.2's first run
foreach value {0 1} {
  set_case_analysis $value [get_ports scan_en]
  repair_on_routed_wires [setting ROUTED_HOLD_MARGIN 5] $platform_dir/rcx_patterns.rules
  unset_case_analysis [get_ports scan_en]
}
check_antennas -report_file $report_dir/route_antennas.rpt

# fill
# plain fillers only, because decaps laid after routing can break spacing
# to the wires above them. Each threshold's rows take its own fillers
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose -report_file_name $report_dir/route_check_fill.rpt

# routing reports
check_routed_drc $report_dir/route_drc_final.rpt
set handle [open $report_dir/route_drc_final.rpt]
set drc_count [regexp -all -line {^violation type:} [read $handle]]
close $handle
report_wire_length -summary -detailed_route > $report_dir/route_wire_length.rpt
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
set handle [open $report_dir/route_summary.rpt w]
puts $handle "router violations after fill: $drc_count"
puts $handle "instances: [llength [$block getInsts]], of which fillers: $fillers"
close $handle
if {$drc_count > 0} {
  stage_fail "$drc_count router violations after fill, see $report_dir/route_drc_final.rpt"
}

check_macros
check_supplies route
write_db $out_dir/route.odb
write_def $out_dir/route.def
