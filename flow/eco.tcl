# both corners, as in routing
if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) "slow fast"
}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir report.tcl]

load_design [setting IN build/pnr/main/final.odb]
set sdc_file [setting SDC ""]
set ::clock_tree_built 1
read_constraints $sdc_file $report_dir/eco_sdc.log
set base_spef [file join [file dirname [setting IN build/pnr/main/final.odb]] final.spef]
foreach corner $corners {
  read_spef -corner $corner $base_spef
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* HB*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
report_modes eco_base

# base cells
# registers and clock cells are left alone, so the tree and its sinks stay
# as built
set base_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]]} {
    continue
  }
  dict set base_cells [$inst getName] [list [$master getName] [$inst getLocation]]
}
set_dont_touch [all_registers]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
  }
}

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# gradient input pins
# 515 pins spread evenly on M5 between the middle of the north edge and its
# east corner, each on the nearest track. The bank row below them blocks M1
# to M4 only
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match grad_in_* [$bterm getName]]} {
    continue
  }
  $bterm getName
}]]
set left [expr {[$die xMax] / 2 + 2 * $dbu}]
set right [expr {[$die xMax] - 2 * $dbu}]
set step [expr {double($right - $left) / ([llength $ports] - 1)}]
set index 0
foreach port $ports {
  set x [expr {$left + round($index * $step)}]
  place_pin -pin_name $port -layer M5 -location [list [expr {double($x) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -pin_size {0.024 0.084} -force_to_die_boundary
  set net [[$block findBTerm $port] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr index
}
puts [format "grad_in pins: %d from %.3f to %.3f um, %.3f um apart" \
  [llength $ports] [expr {double($left) / $dbu}] [expr {double($x) / $dbu}] [expr {$step / $dbu}]]

# repairs
# the long pin nets get buffers for slew, the revised budgets take sizing
# on their failing paths alone, and hold is mended where the new wires broke
# it, without the margin of the base run
estimate_parasitics -global_routing
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -few_cells -remap
unset_case_analysis [get_ports scan_en]
unset_dont_use {HB*}
repair_timing -hold -hold_margin 0
set_dont_use {HB*}

# new and resized cells are legalised around the others
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]
      && [lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
check_placement -verbose -report_file_name $report_dir/eco_check_placement.rpt
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
tee -variable ::groute_log {global_route -end_incremental}
if {[regexp {GRT-9010\] ([0-9]+) gcell edges exceed} $::groute_log -> overflow]} {
  stage_fail "the revised global route leaves $overflow gcell edges over capacity"
}

# changes against the base
set added 0
set resized 0
set moved 0
set removed 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$location ne [$inst getLocation]} {
    incr moved
  }
}
dict for {name value} $base_cells {
  if {![dict exists $present $name]} {
    incr removed
  }
}
set handle [open $report_dir/eco_changes.rpt w]
puts $handle "standard cells of the base: [dict size $base_cells]"
puts $handle "added: $added"
puts $handle "resized: $resized"
puts $handle "moved: $moved"
puts $handle "removed: $removed"
puts $handle [format "changed: %.2f%%" [expr {100.0 * ($added + $resized + $moved + $removed) / [dict size $base_cells]}]]
close $handle
puts [read [set handle [open $report_dir/eco_changes.rpt]]]
close $handle

estimate_parasitics -global_routing
report_modes eco_groute

# detailed route of the changed nets
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
finish_route

# fill
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose -report_file_name $report_dir/eco_check_fill.rpt

detailed_route -check_only -output_drc $report_dir/eco_drc_final.rpt
set handle [open $report_dir/eco_drc_final.rpt]
set drc_count [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "router violations after fill: $drc_count"

check_macros
check_supplies eco
write_db $out_dir/route.odb
