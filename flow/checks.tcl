proc stage_fail {message} {
  puts "FAIL: $message"
  exit 1
}

# constraints
proc read_constraints {sdc_file report_file} {
  if {![file exists $sdc_file]} {
    stage_fail "no constraint file $sdc_file"
  }
  tee -variable ::sdc_log [list read_sdc $sdc_file]
  set sdc_log $::sdc_log
  set unmatched [regexp -all -inline -line {^.*(not found|does nothing|matches nothing).*$} $sdc_log]
  set unmatched [lsort -unique [lmap {line word} $unmatched { set line }]]
  set handle [open $report_file w]
  puts $handle $sdc_log
  close $handle
  if {[llength $unmatched]} {
    stage_fail "[llength $unmatched] constraints match nothing:\n[join $unmatched \n]"
  }
}

proc check_endpoints {report_file} {
  tee -variable ::setup_log -quiet {check_setup -verbose -unconstrained_endpoints}
  set setup_log $::setup_log
  set handle [open $report_file w]
  puts $handle $setup_log
  close $handle
  if {[regexp {There (are|is) ([0-9]+) unconstrained endpoint} $setup_log -> verb count]} {
    stage_fail "$count unconstrained endpoints, listed in $report_file"
  }
}

# macros
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      stage_fail "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stage_fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      stage_fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        stage_fail "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "macros checked: [llength $macros]"
}

# supplies
proc check_supplies {stage} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    stage_fail "$open supply pins are not on a supply net"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {![llength [$net getBTerms]]} {
      stage_fail "supply net [$net getName] has no pins"
    }
    set options [list -net [$net getName]]
    if {$stage eq "floorplan"} {
      lappend options -floorplanning
    }
    if {[catch { check_power_grid {*}$options } message]} {
      stage_fail "supply net [$net getName] is not connected: $message"
    }
  }
}
