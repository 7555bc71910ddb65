proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the input of a buffer or an inverter, or nothing for any other cell
proc pass_through {inst} {
  if {[[$inst getMaster] isSequential]} {
    return ""
  }
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {$outputs == 1 && [llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the register behind a net and the buffers and inverters on the way
proc trace_back {net} {
  set passed {}
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $inst $passed]
    }
    set input [pass_through $inst]
    if {$input eq ""} {
      break
    }
    lappend passed $inst
    set net [$input getNet]
  }
  list "" $passed
}

# the registers whose D a net reaches, the buffers and inverters on the way,
# and whether any other cell loads it
proc trace_forward {net} {
  set registers {}
  set passed {}
  set other 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set inst [$sink getInst]
      if {[[$inst getMaster] isSequential]} {
        if {[[$sink getMTerm] getName] eq "D"} {
          lappend registers $inst
        }
      } elseif {[pass_through $inst] ne ""} {
        lappend passed $inst
        lappend nets [[output_of $inst] getNet]
      } else {
        set other 1
      }
    }
  }
  list [lsort -unique $registers] $passed $other
}

# the port whose clock reaches a pin through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[set input [pass_through $inst]] ne ""} {
      set net [$input getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
