set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc new_buffer {name master net_in net_out location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $net_in
  [$buffer findITerm Y] connect $net_out
  lassign $location x y
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# scan flops by clock domain
set domains {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source ni {clk reg_clk}} {
    stage_fail "scan flop [$inst getName] is clocked from '$source'"
  }
  dict set domains $inst $source
  lappend scan_flops $inst
}

# synchroniser stages
# a flop fed from another domain that drives a single flop of its own domain
# is a first stage. Its chain goes on to its own second stage, so that it
# feeds that flop alone and never ends a chain
set follower {}
set second_stages {}
foreach inst $scan_flops {
  set source [lindex [trace_back [[$inst findITerm D] getNet]] 0]
  if {$source eq ""} {
    continue
  }
  if {[dict exists $domains $source]} {
    set source_domain [dict get $domains $source]
  } else {
    set source_domain ""
    foreach iterm [$source getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk}} {
        set source_domain [clock_source $iterm]
      }
    }
  }
  if {$source_domain eq "" || $source_domain eq [dict get $domains $inst]} {
    continue
  }
  lassign [trace_forward [[$inst findITerm QN] getNet]] next passed other
  if {[llength $next] != 1 || $other || ![dict exists $domains [lindex $next 0]]
      || [dict get $domains [lindex $next 0]] ne [dict get $domains $inst]} {
    continue
  }
  dict set follower $inst [lindex $next 0]
  lappend second_stages [lindex $next 0]
}
puts "synchroniser pairs kept together: [dict size $follower]"

# chains by location, a serpentine over horizontal bands
set core [$block getCoreArea]
set chain_counts {clk 16 reg_clk 1}
set chains {}
set first_chain 0
dict for {domain count} $chain_counts {
  set units {}
  foreach inst $scan_flops {
    if {[dict get $domains $inst] ne $domain || $inst in $second_stages} {
      continue
    }
    set members [list $inst]
    if {[dict exists $follower $inst]} {
      lappend members [dict get $follower $inst]
    }
    lappend units [list {*}[centre_of $inst] $members]
  }
  set flop_count [tcl::mathop::+ 0 {*}[lmap unit $units { llength [lindex $unit 2] }]]
  set bands [expr {max(1, 2 * $count)}]
  set band_height [expr {double([$core dy]) / $bands}]
  set ordered {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend ordered [list $band $key {*}$unit]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

  set remaining $flop_count
  for {set index 0} {$index < $count} {incr index} {
    set target [expr {($remaining + $count - $index - 1) / ($count - $index)}]
    set chain {}
    while {[llength $chain] < $target && [llength $ordered]} {
      set ordered [lassign $ordered unit]
      lappend chain {*}[lindex $unit 4]
    }
    incr remaining -[llength $chain]
    dict set chains [expr {$first_chain + $index}] $chain
  }
  incr first_chain $count
}

# scan enable tree: root, a buffer a chain, a leaf buffer for 32 flops
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set root_net [odb::dbNet_create $block scan_enable_root]
foreach iterm [$enable_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set pin_box [$enable_port getBBox]
new_buffer scan_enable_root_buffer BUFx4_ASAP7_75t_R $enable_net $root_net \
  [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMin] + 2 * $dbu}]]

set leaf_size 32
set buffers 1
dict for {index chain} $chains {
  set centres [lmap inst $chain { centre_of $inst }]
  set x [expr {[tcl::mathop::+ 0 {*}[lmap centre $centres { lindex $centre 0 }]] / [llength $centres]}]
  set y [expr {[tcl::mathop::+ 0 {*}[lmap centre $centres { lindex $centre 1 }]] / [llength $centres]}]
  set chain_net [odb::dbNet_create $block scan_enable_chain_$index]
  new_buffer scan_enable_chain_${index}_buffer BUFx4_ASAP7_75t_R $root_net $chain_net [list $x $y]
  incr buffers
  for {set start 0} {$start < [llength $chain]} {incr start $leaf_size} {
    set segment [lrange $chain $start [expr {$start + $leaf_size - 1}]]
    set leaf [expr {$start / $leaf_size}]
    set x [expr {[tcl::mathop::+ 0 {*}[lmap inst $segment { lindex [centre_of $inst] 0 }]] / [llength $segment]}]
    set y [expr {[tcl::mathop::+ 0 {*}[lmap inst $segment { lindex [centre_of $inst] 1 }]] / [llength $segment]}]
    set leaf_net [odb::dbNet_create $block scan_enable_chain_${index}_leaf_$leaf]
    new_buffer scan_enable_chain_${index}_leaf_${leaf}_buffer BUFx2_ASAP7_75t_R $chain_net $leaf_net [list $x $y]
    incr buffers
    foreach inst $segment {
      [$inst findITerm SE] connect $leaf_net
    }
  }
}
puts "scan enable buffers: $buffers"

# chain connections
# scan outputs are tied low in the netlist until now. The tie is cut, and a
# buffer beside the last flop drives the long wire to the port, or to the
# port's own buffer where synthesis left one
set ties {}
dict for {index chain} $chains {
  set input_port [$block findBTerm scan_in\[$index\]]
  set output_port [$block findBTerm scan_out\[$index\]]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    stage_fail "no scan port for chain $index"
  }

  set first [lindex $chain 0]
  set chain_input [odb::dbNet_create $block scan_chain_${index}_input]
  set pin_box [$input_port getBBox]
  new_buffer scan_in_${index}_buffer BUFx4_ASAP7_75t_R [$input_port getNet] $chain_input \
    [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  [$first findITerm SI] connect $chain_input

  set previous $first
  foreach inst [lrange $chain 1 end] {
    set output [$previous findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$previous getName]_scan]
    }
    [$inst findITerm SI] connect [$output getNet]
    set previous $inst
  }

  set last_output [$previous findITerm QN]
  if {[$last_output getNet] eq "NULL"} {
    $last_output connect [odb::dbNet_create $block [$previous getName]_scan]
  }
  set port_net [$output_port getNet]
  set driver [driver_of $port_net]
  set input [expr {$driver eq "" ? "" : [pass_through [$driver getInst]]}]
  if {$input ne ""} {
    lappend ties [driver_of [$input getNet]]
    $input disconnect
    set chain_output [odb::dbNet_create $block scan_chain_${index}_output]
    $input connect $chain_output
  } else {
    if {$driver ne ""} {
      lappend ties $driver
      $driver disconnect
    }
    set chain_output $port_net
  }
  new_buffer scan_out_${index}_buffer BUFx4_ASAP7_75t_R [$last_output getNet] $chain_output [centre_of $previous]
}

# ties left without loads
set removed 0
foreach driver [lsort -unique $ties] {
  if {$driver eq "" || ![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set net [$driver getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy [$driver getInst]
    incr removed
  }
}
puts "tie cells removed: $removed"

# chain report
set handle [open $report_dir/scan_chains.rpt w]
dict for {index chain} $chains {
  set inst [lindex $chain 0]
  puts $handle [format "chain %2d  %-7s  %4d flops  %s ... %s" $index [dict get $domains $inst] \
    [llength $chain] [$inst getName] [[lindex $chain end] getName]]
}
close $handle
puts "scan chains stitched: [dict size $chains]"
