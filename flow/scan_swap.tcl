proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size flavour]} {
    return ""
  }
  set twin SDF${edge}x${size}_$flavour
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# the twin stores D with SE low and drives the same QN, so the function keeps
# its polarity. SI and SE stay open until the chains are stitched
proc swap_scan_flops {report_file} {
  set block [ord::get_db_block]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      set reason "no scan twin"
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {RESETN SETN}} {
          set reason "asynchronous reset"
        }
        if {[[$iterm getMTerm] getName] eq "GCLK"} {
          set reason "clock gate"
        }
      }
      lappend kept [list [$inst getName] [$master getName] $reason]
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
  }

  set handle [open $report_file w]
  puts $handle "swapped $swapped flops to scan flops"
  puts $handle "left off the chains: [llength $kept]"
  foreach entry [lsort -index 0 $kept] {
    puts $handle [join $entry "  "]
  }
  close $handle
  puts "scan swap: $swapped swapped, [llength $kept] left off ($report_file)"
}
