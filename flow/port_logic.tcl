# ports that meet logic between the pin and their nearest register
# For each input, the netlist is walked from the port through buffers,
# inverters and delay cells: a load on a register, clock gate or SRAM ends
# the walk, and any other cell is logic. For each output, the walk goes back
# from the port to its driver in the same way. The worst setup path from an
# input or to an output, at the slow corner on the layout's extracted
# parasitics, gives the logic depth (cells on it other than buffers,
# inverters, delay cells and registers) and the slack. Bits of one bus are
# reported together: how many meet logic, the deepest path and the worst
# slack.
#   IN      routed database (final.odb)
#   SPEF    its parasitics
#   SDC     constraints of the mode to time (functional)
#   LABEL   name of the report: reports/port_logic_LABEL.rpt
source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_design [setting IN build/pnr/main/final.odb]
# parasitics first, so that the budgets count from the clock's extracted
# mean arrival
read_spef [setting SPEF [file join [file dirname [setting IN build/pnr/main/final.odb]] final.spef]]
set ::clock_tree_built 1
read_sdc [setting SDC flow/constraints/func.sdc]
set_case_analysis 0 [get_ports scan_en]
set label [setting LABEL func]
set block [ord::get_db_block]

# buffers, delay cells and inverters pass a signal on without combining it
# with another; ASAP7's flops give QN only, so a register's output often
# leaves through an inverter
proc is_pass_through {master} {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}
proc is_end {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

proc is_register {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]}]
}

# 1 if the net reaches logic before an end, through buffers and delay cells
proc reaches_logic {net} {
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[is_end $master]} {
        continue
      }
      if {![is_pass_through $master]} {
        return 1
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return 0
}

set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $source]
  }
}

# 1 if the driver of the net, behind buffers and delay cells, is logic
proc driven_by_logic {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[is_end $master]} {
      return 0
    }
    if {![is_pass_through $master]} {
      return 1
    }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return 1
    }
    set net $next
  }
}

set groups [dict create]
foreach bterm [$block getBTerms] {
  set direction [$bterm getIoType]
  if {$direction ni {INPUT OUTPUT} || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {$name in $clocks} {
    continue
  }
  regsub {\[[0-9]+\]$} $name {} group
  set depth 0
  set slack ""
  if {$direction eq "INPUT"} {
    set logic [reaches_logic [$bterm getNet]]
    set ends [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1]
  } else {
    set logic [driven_by_logic [$bterm getNet]]
    set ends [find_timing_paths -to [get_ports $name] -path_delay max -group_path_count 1]
  }
  if {[llength $ends]} {
    set end [lindex $ends 0]
    set slack [expr {[$end slack] * 1e12}]
    set cells [dict create]
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $cells [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] 1
      if {![is_pass_through [$inst getMaster]] && ![is_end [$inst getMaster]]} {
        incr depth
      }
    }
  }
  if {![dict exists $groups $group]} {
    dict set groups $group [dict create direction [string tolower $direction] bits 0 logic 0 depth 0 slack "" end ""]
  }
  set entry [dict get $groups $group]
  dict incr entry bits
  if {$logic} {
    dict incr entry logic
  }
  if {$depth > [dict get $entry depth]} {
    dict set entry depth $depth
  }
  if {$slack ne "" && ([dict get $entry slack] eq "" || $slack < [dict get $entry slack])} {
    dict set entry slack $slack
    if {$direction eq "INPUT"} {
      dict set entry end [get_full_name [[lindex $ends 0] pin]]
    } else {
      # the launching register: the first register pin on the path
      dict set entry end ""
      foreach pin [lreverse [[[lindex $ends 0] path] pins]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $iterm ne "" && [is_register [[$iterm getInst] getMaster]]} {
          dict set entry end [get_full_name $pin]
          break
        }
      }
    }
  }
  dict set groups $group $entry
}

set handle [open $report_dir/port_logic_$label.rpt w]
puts $handle "# ports and their nearest register: [setting SDC flow/constraints/func.sdc], slow corner, scan_en 0"
puts $handle "# depth: cells other than buffers, inverters, delay cells and registers on the worst path from an input or to an output"
puts $handle [format "%-22s %-6s %5s %10s %6s %10s  %s" port dir bits "meet logic" depth "slack ps" "worst register"]
foreach group [lsort -dictionary [dict keys $groups]] {
  set entry [dict get $groups $group]
  set slack [dict get $entry slack]
  puts $handle [format "%-22s %-6s %5d %10d %6d %10s  %s" $group [dict get $entry direction] [dict get $entry bits] \
    [dict get $entry logic] [dict get $entry depth] [expr {$slack eq "" ? "unconstrained" : [format %.1f $slack]}] \
    [dict get $entry end]]
}
close $handle
puts [read [set handle [open $report_dir/port_logic_$label.rpt]]]
close $handle
