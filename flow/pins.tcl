set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# side edges between the bank rows
set span_bottom 0.0
set span_top $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] + [$box yMax] < [$die yMax]} {
    set span_bottom [expr {max($span_bottom, double([$box yMax]) / $dbu + $halo)}]
  } else {
    set span_top [expr {min($span_top, double([$box yMin]) / $dbu - $halo)}]
  }
}
set span [expr {$span_top - $span_bottom}]
set span_middle [expr {($span_top + $span_bottom) / 2.0}]

# ports by prefix
set groups {grad_out {} len_in {} jag_in {} grad_in {} tile_out {} south {}}
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
  set net [[$block findBTerm $port] getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![regexp {^(grad_out|len_in|jag_in|grad_in|tile_out)_} $port -> group]} {
    set group south
  }
  dict lappend groups $group $port
}

# west edge, north to south: gradient rows, lengths, jagged rows
# east edge: gradient tiles in the north half, dense tiles in the south half
proc edge_region {edge low high} {
  format "%s:%.3f-%.3f" $edge $low $high
}
set west_share 0.4
set regions [dict create \
  grad_out [edge_region left [expr {$span_top - $west_share * $span}] $span_top] \
  len_in [edge_region left [expr {$span_middle - (0.5 - $west_share) * $span}] [expr {$span_middle + (0.5 - $west_share) * $span}]] \
  jag_in [edge_region left $span_bottom [expr {$span_bottom + $west_share * $span}]] \
  grad_in [edge_region right [expr {$span_middle + 0.02 * $span}] $span_top] \
  tile_out [edge_region right $span_bottom [expr {$span_middle - 0.02 * $span}]]]

# south edge centre: register port, clocks, resets and test
set south_width [expr {max(20.0, 0.2 * [llength [dict get $groups south]])}]
dict set regions south [edge_region bottom \
  [expr {($die_width - $south_width) / 2.0}] [expr {($die_width + $south_width) / 2.0}]]

dict for {group ports} $groups {
  if {![llength $ports]} {
    continue
  }
  set_io_pin_constraint -pin_names $ports -region [dict get $regions $group] -group -order
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# port registers
# registers that a tdata bit reaches through buffers and inverters alone are
# kept in a strip along its edge, as deep as they need at half density. Note
# that the placer keeps every other cell out of a region that holds cells,
# whatever its type
set core [$block getCoreArea]
set strip_density 0.5
foreach group {grad_out len_in jag_in grad_in tile_out} {
  set members {}
  set low {}
  set high {}
  foreach port [lsearch -all -inline [dict get $groups $group] *_tdata*] {
    set bterm [$block findBTerm $port]
    if {[$bterm getIoType] eq "INPUT"} {
      lassign [trace_forward [$bterm getNet]] registers passed
    } else {
      lassign [trace_back [$bterm getNet]] registers passed
    }
    if {[llength $registers]} {
      lappend members {*}$registers {*}$passed
    }
    set box [$bterm getBBox]
    lappend low [$box yMin]
    lappend high [$box yMax]
  }
  set members [lsort -unique $members]
  if {![llength $members]} {
    continue
  }
  set area 0.0
  foreach inst $members {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
  # a strip ends at its own pins, since one reaching past them would overlap
  # the next group's strip and leave cells in two regions
  set bottom [expr {max([$core yMin], [tcl::mathfunc::min {*}$low])}]
  set top [expr {min([$core yMax], [tcl::mathfunc::max {*}$high])}]
  set depth [expr {round(max(4.0, $area / $strip_density / (double($top - $bottom) / $dbu)) * $dbu)}]
  if {[string match *left* [dict get $regions $group]]} {
    set left [$core xMin]
    set right [expr {[$core xMin] + $depth}]
  } else {
    set left [expr {[$core xMax] - $depth}]
    set right [$core xMax]
  }
  set region [odb::dbRegion_create $block ${group}_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set cluster [odb::dbGroup_create $region ${group}_registers]
  foreach inst $members {
    $cluster addInst $inst
  }
  puts [format "%s registers: %d cells in a strip %.1f um deep" $group [llength $members] [expr {double($right - $left) / $dbu}]]
}
