# Scan chains in clock-tree order
# The chains are stitched after the first global placement, in placement
# order, before the tree exists. Once the tree stands, a link between flops
# on different leaves sees the derated clock paths below their common
# buffer, and in the first release most such links needed a hold cell,
# while links inside one leaf needed none. Each chain keeps its flops and
# its length; only their order changes: the flops of one leaf follow each
# other, the leaves follow each other by distance, a leaf next to its
# sibling (same parent buffer) first, and a synchroniser's first stage stays
# right ahead of its second. The chain's first flop stays first, and its
# scan-out buffer moves beside its new last flop, or a new one is placed
# there when the repairs have hung functional loads on the old one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the chain's next load of a net: a flop's SI or the chain's scan-out buffer,
# reached directly or through the buffers and inverter pairs that the
# repairs put on the link, at even inversion; the cells passed go into the
# caller's list
proc scan_next {net index passed_name} {
  upvar $passed_name passed
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {!$inverted && [$bterm getName] eq "scan_out\[$index\]"} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {!$inverted && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {!$inverted && [$inst getName] eq "scan_out_${index}_buffer"} {
        return [list end $inst]
      }
      if {[pass_through $inst] ne ""} {
        lappend passed $inst
        set flip [string match *INV* [[$inst getMaster] getName]]
        lappend nets [list [[output_of $inst] getNet] [expr {$inverted ^ $flip}]]
      }
    }
  }
  return {}
}

# the load of a net through which a port is reached, directly or through
# buffers and inverters alone, and the count of the net's other loads
proc port_branch {net port} {
  set branch ""
  set others 0
  foreach bterm [$net getBTerms] {
    if {$bterm eq $port} {
      set branch $bterm
    } else {
      incr others
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$branch eq "" && [pass_through $inst] ne ""} {
      set output [[output_of $inst] getNet]
      if {$output ne "NULL"} {
        lassign [port_branch $output $port] reached beyond
        if {$reached ne "" && $beyond == 0} {
          set branch $iterm
          continue
        }
      }
    }
    incr others
  }
  return [list $branch $others]
}

proc leaf_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc parent_of {leaf} {
  set driver [driver_of $leaf]
  if {$driver eq ""} {
    return ""
  }
  set input [pass_through [$driver getInst]]
  if {$input eq "" || [$input getNet] eq "NULL"} {
    return ""
  }
  return [[$input getNet] getName]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# units of a chain in their order: a flop alone, or a synchroniser's first
# stage with the second stage whose data it drives
proc chain_units {chain} {
  set units {}
  set index 0
  while {$index < [llength $chain]} {
    set inst [lindex $chain $index]
    set next [lindex $chain [expr {$index + 1}]]
    if {$next ne "" && [lindex [trace_back [[$next findITerm D] getNet]] 0] eq $inst} {
      lappend units [list $inst $next]
      incr index 2
    } else {
      lappend units [list $inst]
      incr index
    }
  }
  return $units
}

# nearest-neighbour walk over the units of one leaf from a point
proc walk_units {units from} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $units {
      set d [distance $from [centre_of [lindex $unit 0]]]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    set from [centre_of [lindex $unit end]]
  }
  return $order
}

proc chain_wire {chain} {
  set total 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set total [expr {$total + [distance [centre_of [lindex $chain [expr {$i - 1}]]] [centre_of [lindex $chain $i]]]}]
  }
  return $total
}

proc leaf_links {chain} {
  set same 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[leaf_of [lindex $chain [expr {$i - 1}]]] eq [leaf_of [lindex $chain $i]]} {
      incr same
    }
  }
  return $same
}

set sibling_weight [setting SCAN_SIBLING_WEIGHT 0.5]
set handle [open $report_dir/scan_reorder.rpt w]
puts $handle [format "%-5s %6s %6s %14s %14s %12s %12s" chain flops leaves "leaf links was" "leaf links now" "wire was um" "wire now um"]
set chain_lines {}
set removed_buffers 0
set totals {0 0 0 0 0}
for {set index 0} {[set port [$block findBTerm scan_in\[$index\]]] ne "NULL"} {incr index} {
  # the chain's first flop, reached from the port through the input buffer
  set entry_cells {}
  set next [scan_next [$port getNet] $index entry_cells]
  if {[lindex $next 0] ne "flop"} {
    stage_fail "no first flop of chain $index"
  }
  set chain_input [[[lindex $next 1] findITerm SI] getNet]
  set chain {}
  set passed {}
  set output_buffer ""
  set next [scan_next $chain_input $index passed]
  while {[lindex $next 0] eq "flop"} {
    set inst [lindex $next 1]
    lappend chain $inst
    if {[llength $chain] > 100000} {
      stage_fail "chain $index does not end"
    }
    set next [scan_next [[$inst findITerm QN] getNet] $index passed]
  }
  if {[lindex $next 0] ni {end port}} {
    stage_fail "chain $index ends after [llength $chain] flops without its scan-out buffer or port"
  }
  set output_port [$block findBTerm scan_out\[$index\]]
  if {[lindex $next 0] eq "end"} {
    set output_buffer [lindex $next 1]
  }
  # a new scan-out buffer drives the port when the repairs removed the old
  # one, or when they hung functional loads behind it: moving that buffer to
  # the new last flop would move those loads too
  set shared 0
  if {[lindex $next 0] eq "end"} {
    set output_net [[output_of $output_buffer] getNet]
    lassign [port_branch $output_net $output_port] branch others
    if {$branch eq ""} {
      stage_fail "the scan-out buffer of chain $index does not reach its port"
    }
    set shared [expr {$others > 0}]
  } else {
    set branch $output_port
  }
  if {[lindex $next 0] eq "port" || $shared} {
    set port_net [odb::dbNet_create $block scan_chain_${index}_port]
    $branch disconnect
    $branch connect $port_net
    # the old buffer may remain, cut off from the port, so the new one takes a
    # name of its own
    set output_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] \
      scan_out_${index}_port_buffer]
    if {$output_buffer eq "NULL"} {
      stage_fail "no new scan-out buffer for chain $index"
    }
    [$output_buffer findITerm Y] connect $port_net
  }

  # groups of units by leaf, the first unit's leaf
  set units [chain_units $chain]
  set first_unit [lindex $units 0]
  set groups [dict create]
  foreach unit [lrange $units 1 end] {
    dict lappend groups [[leaf_of [lindex $unit 0]] getName] $unit
  }
  set order [list $first_unit]
  set here [centre_of [lindex $first_unit end]]
  set leaf [[leaf_of [lindex $first_unit 0]] getName]
  set parent [parent_of [leaf_of [lindex $first_unit 0]]]
  while {[dict size $groups]} {
    if {![dict exists $groups $leaf]} {
      # the next leaf: the nearest by its nearest unit, a sibling counted nearer
      set best ""
      set best_distance -1
      dict for {name members} $groups {
        set d -1
        foreach unit $members {
          set e [distance $here [centre_of [lindex $unit 0]]]
          if {$d < 0 || $e < $d} {
            set d $e
          }
        }
        if {[parent_of [leaf_of [lindex [lindex $members 0] 0]]] eq $parent} {
          set d [expr {$d * $sibling_weight}]
        }
        if {$best_distance < 0 || $d < $best_distance} {
          set best $name
          set best_distance $d
        }
      }
      set leaf $best
      set parent [parent_of [$block findNet $leaf]]
    }
    set walked [walk_units [dict get $groups $leaf] $here]
    dict unset groups $leaf
    lappend order {*}$walked
    set here [centre_of [lindex [lindex $walked end] end]]
  }
  set reordered [concat {*}$order]
  if {[llength $reordered] != [llength $chain] || [lsort $reordered] ne [lsort $chain]} {
    stage_fail "chain $index lost flops in the reorder"
  }

  # stitch again; the first flop keeps its input
  foreach inst [lrange $chain 1 end] {
    [$inst findITerm SI] disconnect
  }
  set previous_net $chain_input
  foreach inst $reordered {
    if {$inst ne [lindex $chain 0]} {
      [$inst findITerm SI] connect $previous_net
    }
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous_net [$output getNet]
  }
  # buffers that the repairs put on the old links, now without loads
  set passed [lsort -unique $passed]
  set again 1
  while {$again} {
    set again 0
    set kept {}
    foreach buffer $passed {
      set net [[output_of $buffer] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed_buffers
        set again 1
      } else {
        lappend kept $buffer
      }
    }
    set passed $kept
  }
  set buffer_input [$output_buffer findITerm A]
  if {[$buffer_input getNet] ne "NULL"} {
    $buffer_input disconnect
  }
  $buffer_input connect $previous_net
  lassign [centre_of [lindex $reordered end]] x y
  $output_buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $output_buffer setPlacementStatus PLACED

  set leaves [llength [lsort -unique [lmap inst $chain { [leaf_of $inst] getName }]]]
  set line [list $index [llength $chain] $leaves [leaf_links $chain] [leaf_links $reordered] \
    [expr {[chain_wire $chain] / $dbu}] [expr {[chain_wire $reordered] / $dbu}]]
  puts $handle [format "%-5d %6d %6d %14d %14d %12.0f %12.0f" {*}$line]
  set totals [lmap a $totals b [lrange $line 2 end] { expr {$a + $b} }]
  set first [lindex $reordered 0]
  lappend chain_lines [format "chain %2d  %-7s  %4d flops  %s ... %s" $index \
    [clock_source [$first findITerm CLK]] [llength $reordered] [$first getName] [[lindex $reordered end] getName]]
}
puts $handle [format "%-5s %6s %6d %14d %14d %12.0f %12.0f" all "" {*}$totals]
close $handle
set handle [open $report_dir/scan_chains.rpt w]
puts $handle [join $chain_lines \n]
close $handle
puts "scan chains reordered by leaf: $index, buffers of old links removed: $removed_buffers"
puts [read [set handle [open $report_dir/scan_reorder.rpt]]]
close $handle
