source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir scan_swap.tcl]

# design and constraints
load_design [setting NETLIST ""]
set sdc_file [setting SDC ""]
read_constraints $sdc_file $report_dir/floorplan_sdc.log
check_endpoints $report_dir/floorplan_unconstrained.rpt

# area after the scan swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set swap_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set twin_area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    set swap_growth [expr {$swap_growth + $twin_area - $area}]
  }
}

# outline
# frozen at release 1.1's, which the locked die area holds: there the die
# kept a ratio of 1.4 and the core 46% utilization of the cells after the
# scan swap and the SRAMs. The cells of later RTL fill the same core
set utilization 0.46
set aspect 1.4
set margin 1.08
set site_width 0.054
set row_height 0.27
set core_width [setting CORE_WIDTH 201.312]
set core_height [setting CORE_HEIGHT 282.690]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set handle [open $report_dir/floorplan_area.rpt w]
puts $handle [format "cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $swap_growth $macro_area]
puts $handle [format "core %.3f x %.3f um, die %.3f x %.3f um, ratio %.4f" \
  $core_width $core_height $die_width $die_height [expr {$die_height / $die_width}]]
puts $handle [format "utilization %.2f%%" \
  [expr {100.0 * ($cell_area + $swap_growth + $macro_area) / ($core_width * $core_height)}]]
close $handle

# macro geometry
proc memories_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [$inst getName]
    set index [expr {[regexp {\[([0-9]+)\]} $name -> number] ? $number : 0}]
    lappend found [list $index $name $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -dictionary -index 1 $found]] { lindex $entry 2 }
}

proc snap {value step {origin 0.0}} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set pin_track 0.048
set halo 2.0

# staging banks, four mirrored pairs a row
set banks [memories_of fakeram_256x64]
if {[llength $banks] != 16} {
  stage_fail "expected 16 staging banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set bank_channel [setting BANK_CHANNEL 8.0]
set pair_width [expr {2.0 * $bank_width + $bank_channel}]
set row_start [snap [expr {$core_left + ($core_width - 4.0 * $pair_width) / 2.0}] $site_width $core_left]
set north_y [snap [expr {$core_top - $bank_height}] $pin_track]
set south_y [snap [expr {$core_bottom + $pin_track - 1e-6}] $pin_track]
foreach bank $banks position [lrepeat 2 0 1 2 3 4 5 6 7] row [concat [lrepeat 8 $north_y] [lrepeat 8 $south_y]] {
  set pair [expr {$position / 2}]
  set x [expr {$row_start + $pair * $pair_width}]
  if {$position % 2} {
    set x [expr {$x + $bank_width + $bank_channel}]
    set orientation R0
  } else {
    set orientation MY
  }
  place_macro -macro_name [$bank getName] -location [list $x $row] -orientation $orientation -exact
}

# row-bounds memories
# both face west, where the offset unit sits between them and the length pins
set memories [memories_of fakeram7_256x32]
if {[llength $memories] != 2} {
  stage_fail "expected 2 row-bounds memories, found [llength $memories]"
}
set memory_height [expr {double([[[lindex $memories 0] getMaster] getHeight]) / $dbu}]
set memory_inset [setting MEMORY_INSET 30.0]
set memory_x [snap [expr {$core_left + $memory_inset}] $site_width $core_left]
set memory_y [snap [expr {$core_bottom + $core_height / 2.0 - $memory_height}] $pin_track]
# the two stand 6 um apart, because abutted the upper one's lowest pin
# is 48 nm from the lower one's obstruction, which no route can clear, and a
# narrower gap draws the east-west wires of M4 into it
set memory_gap [expr {125 * $pin_track}]
foreach memory $memories {
  place_macro -macro_name [$memory getName] -location [list $memory_x $memory_y] -orientation R0 -exact
  set memory_y [expr {$memory_y + $memory_height + $memory_gap}]
}

# halos
foreach macro [concat $banks $memories] {
  set margin_dbu [expr {round($halo * $dbu)}]
  odb::dbBox_create $macro $margin_dbu $margin_dbu $margin_dbu $margin_dbu
  $macro setPlacementStatus FIRM
}
check_macros

# scan flops
swap_scan_flops $report_dir/scan_swap.rpt

# rows, blockages and taps
# row pieces under 14 um beside a macro get no tap, so cells there would
# break the tap rule. They are removed and blocked, which leaves them to routing
set tap_master TAPCELL_ASAP7_75t_R
cut_rows -endcap_master $tap_master -halo_width_x $halo -halo_width_y $halo
set short_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < 14.0 * $dbu} {
    dict lappend short_rows [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    odb::dbRow_destroy $row
  }
}
set blockage_count 0
dict for {span pieces} $short_rows {
  lassign $span left right
  set pieces [lsort -integer -index 0 $pieces]
  lassign [lindex $pieces 0] bottom top
  foreach piece [concat [lrange $pieces 1 end] {{-1 -1}}] {
    lassign $piece low high
    if {$low == $top} {
      set top $high
      continue
    }
    create_blockage -region [list [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
                                  [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
    incr blockage_count
    lassign $piece bottom top
  }
}
puts "placement blockages beside macros: $blockage_count"
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

source [file join $flow_dir pins.tcl]
source [file join $flow_dir grid.tcl]

check_macros
check_supplies floorplan

set core [$block getCoreArea]
set handle [open $out_dir/settings.json w]
puts $handle "\{"
puts $handle "  \"utilization\": $utilization,"
puts $handle "  \"aspect\": $aspect,"
puts $handle "  \"halo\": $halo,"
puts $handle "  \"bank_channel\": $bank_channel,"
puts $handle [format {  "core": [%.3f, %.3f, %.3f, %.3f],} \
  [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
puts $handle "  \"signal_layers\": \"$signal_layers\","
puts $handle "  \"clock_layers\": \"$clock_layers\""
puts $handle "\}"
close $handle

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
