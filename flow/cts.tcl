# both corners from the clock tree on
if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) "slow fast"
}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir report.tcl]

load_design [setting IN $out_dir/place.odb]
set sdc_file [setting SDC ""]
read_constraints $sdc_file $report_dir/cts_sdc.log
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells
# clock gates may be resized, because the entry gates of the gradient write
# met the setup of their enable from grad_in_tvalid only on a faster gate
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ*}

# port register strips
# strips of neighbouring pin groups can overlap, and sign-off's placement
# check fails a member that stands in another group's strip, so the lower of
# two overlapping strips is cut back to the edge of the upper one
set strips {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend strips [list $region $box]
  }
}
set cuts {}
foreach lower $strips {
  lassign $lower lower_region lower_box
  set top [$lower_box yMax]
  foreach upper $strips {
    lassign $upper upper_region upper_box
    if {$upper_region ne $lower_region
        && [$lower_box xMin] < [$upper_box xMax] && [$upper_box xMin] < [$lower_box xMax]
        && [$lower_box yMin] < [$upper_box yMin] && [$upper_box yMin] < $top} {
      set top [$upper_box yMin]
    }
  }
  if {$top < [$lower_box yMax]} {
    lappend cuts [list $lower_region $lower_box $top]
  }
}
foreach cut $cuts {
  lassign $cut region box top
  set name [$region getName]
  set type [$region getRegionType]
  set edges [list [$box xMin] [$box yMin] [$box xMax] $top]
  set members {}
  foreach group [$region getGroups] {
    lappend members [$group getName] [$group getInsts]
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}$edges
  foreach {group_name insts} $members {
    set group [odb::dbGroup_create $region $group_name]
    foreach inst $insts {
      $group addInst $inst
    }
  }
  puts "strip $name cut back to [expr {double($top) / $dbu}] um"
}

# port buffers
# sign-off wants a cell of its own at every switching port, and the repairs
# keep these once told to. A buffer in a port register strip joins its group
keep_port_buffers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  lassign [centre_of $inst] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
}

# memory clock pins
# the tree builder gives the memories a tree of their own that arrives well
# before the registers, so they are taken off the clock here and put on a
# register leaf once the tree stands
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend memory_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
puts "memory clock pins taken off: [llength $memory_pins]"

# clock tree
set max_skew [setting CTS_MAX_SKEW 40]
build_clock_tree $max_skew

# memories on the register tree
# each memory gets a copy of the nearest leaf buffer of ungated registers,
# placed at its clock pin and fed from that buffer's input, so that it is
# clocked with the registers. A leaf qualifies when buffers alone, and an
# even number of inverters, lead back to the memory's own clock net
proc leaf_parity {net source} {
  set inverted 0
  while {[$net getName] ne $source} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return -1
    }
    set inst [$driver getInst]
    set input [pass_through $inst]
    if {$input eq ""} {
      return -1
    }
    if {[string match *INV* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [$input getNet]
  }
  return $inverted
}

set leaf_drivers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set driver [driver_of [$pin getNet]]
  if {$driver ne ""} {
    dict set leaf_drivers [$driver getInst] 1
  }
}

# a strong buffer and wires of double width and spacing, because the pin can
# lie 40 um from the nearest row and takes 25 fF
set memory_clock_buffer BUFx12f_ASAP7_75t_SL
create_ndr -name memory_clock -width {M2:M7 *2} -spacing {M2:M7 *2}
set handle [open $report_dir/memory_clocks.rpt w]
set memory_buffers {}
set count 0
foreach entry $memory_pins {
  lassign $entry pin source
  set inst [$pin getInst]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [dict keys $leaf_drivers] {
    lassign [centre_of $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[leaf_parity [[output_of $leaf] getNet] $source] != 0} {
      continue
    }
    set best $leaf
    set best_distance $distance
  }
  if {$best eq ""} {
    stage_fail "no register leaf of $source for [$inst getName]"
  }
  set input [pass_through $best]
  set net [odb::dbNet_create $block clknet_memory_$count]
  $net setSigType CLOCK
  set master [$best getMaster]
  if {![string match *INV* [$master getName]]} {
    set master [[ord::get_db] findMaster $memory_clock_buffer]
  }
  set buffer [odb::dbInst_create $block $master clkbuf_memory_$count]
  [$buffer findITerm A] connect [$input getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $pin connect $net
  assign_ndr -ndr memory_clock -net [$net getName]
  lappend memory_buffers [list $inst $buffer $best $x $y]
  incr count
}
detailed_placement
global_connect
foreach entry $memory_buffers {
  lassign $entry inst buffer leaf x y
  lassign [centre_of $buffer] buffer_x buffer_y
  lassign [centre_of $leaf] leaf_x leaf_y
  puts $handle [format "%s %s from %s: %.1f um from the leaf, %.1f um to the pin" \
    [$inst getName] [$buffer getName] [$leaf getName] \
    [expr {double(abs($leaf_x - $buffer_x) + abs($leaf_y - $buffer_y)) / $dbu}] \
    [expr {double(abs($x - $buffer_x) + abs($y - $buffer_y)) / $dbu}]]
}
close $handle

# constraints again
# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $sdc_file $report_dir/cts_sdc_tree.log
estimate_parasitics -placement
report_clocks cts_tree
report_modes cts_tree

# setup repair at both corners
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap
unset_case_analysis [get_ports scan_en]
repair_design

# hold repair
# scan_en stays free, so that shift paths get their hold cells too, and the
# delay cells are freed for this step alone
unset_dont_use {HB*}
set hold_margin [setting HOLD_MARGIN 10]
repair_timing -hold -hold_margin $hold_margin
set_dont_use {HB*}

detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_check_placement.rpt
global_connect
estimate_parasitics -placement
report_clocks cts
report_modes cts
report_limits cts
report_hold_cells cts

check_macros
check_supplies cts
write_db $out_dir/cts.odb
write_def $out_dir/cts.def
