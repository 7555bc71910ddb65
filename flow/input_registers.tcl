# registers of the input data buses
if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) "slow fast"
}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir report.tcl]

set in [setting IN build/pnr/main/final.odb]
load_design $in
set spef [setting SPEF [file join [file dirname $in] final.spef]]
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc [setting SDC flow/constraints/func.sdc]
set block [ord::get_db_block]

# the clock gate whose output reaches a register's clock through buffers
proc clock_gate_of {register} {
  set net [[$register findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne ""} {
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      return [$driver getInst]
    }
    set input [pass_through [$driver getInst]]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# clock arrival at a register pin, midway between early and late, as the
# port budgets count it
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    stage_fail "no clock arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

# worst setup slack on a clock gate's enable at the slow corner, in ps
proc enable_setup_slack {gate} {
  set pin [get_pins -of_objects [get_cells [$gate getName]] -filter "name == ENA"]
  set ends [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc pin_of {inst name} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $name"]
}

proc worst_slack {ends} {
  if {![llength $ends]} {
    return ""
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc figure {value} {
  if {$value eq ""} {
    return -
  }
  return [format %+.1f $value]
}

set means [dict create]
foreach corner $corners {
  dict set means $corner [mean_clock_arrival clk $corner]
}
set reference [get_full_name [lindex [at_mean_arrival clk] end]]

set handle [open $report_dir/input_registers.rpt w]
puts $handle [format "# %s, func mode; mean clock arrival %.1f ps slow, %.1f ps fast; budgets count from %s" \
  $in [dict get $means slow] [dict get $means fast] $reference]
puts $handle "# arrival: earliest to latest register, midway between early and late, less the mean"
puts $handle "# before cells: hold slack less the delay of the hold cells on the path, worst and median"
puts $handle [format "%-15s %-46s %5s %6s %8s %8s %15s %15s %8s %15s %8s" \
  bus gate regs cells "D setup" enable "arrival slow" "arrival fast" "D hold" "before cells" "Q hold"]

foreach bus [setting PORTS "jag_in_tdata grad_in_tdata len_in_tdata"] {
  # registers and hold cells of the bus
  set gates [dict create]
  set cells 0
  foreach bterm [$block getBTerms] {
    if {![string match "$bus\\\[*" [$bterm getName]]} {
      continue
    }
    lassign [trace_forward [$bterm getNet]] registers passed
    foreach cell $passed {
      if {[string match hold* [$cell getName]]} {
        incr cells
      }
    }
    foreach register $registers {
      set gate [clock_gate_of $register]
      dict set gates [expr {$gate eq "" ? "-" : [get_name [get_cells [$gate getName]]]}] [$register getName] $register
    }
  }
  if {![dict size $gates]} {
    stage_fail "no register behind $bus"
  }

  dict for {name registers} $gates {
    set data_pins [lmap register [dict values $registers] { pin_of $register D }]
    set clock_pins [lmap register [dict values $registers] { pin_of $register CLK }]
    set inside [dict create]
    foreach pin $clock_pins {
      dict set inside [get_name [$pin instance]] 1
    }
    set setup [worst_slack [find_timing_paths -to $data_pins -path_delay max -corner slow -group_path_count 1]]
    set enable [expr {$name eq "-" ? "" : [enable_setup_slack [sta::sta_to_db_inst [get_cells $name]]]}]

    # clock arrival against the mean
    set arrivals {}
    foreach corner {slow fast} {
      set offsets [lmap pin $clock_pins { expr {[clock_arrival $pin $corner] - [dict get $means $corner]} }]
      lappend arrivals [format "%+.1f..%+.1f" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }

    # hold at the fast corner, with and without the hold cells' delay
    set hold ""
    set before {}
    foreach end [find_timing_paths -to $data_pins -path_delay min -corner fast \
                   -group_path_count [llength $data_pins] -endpoint_path_count 1] {
      set slack [expr {[$end slack] * 1e12}]
      if {$hold eq "" || $slack < $hold} {
        set hold $slack
      }
      set delay 0.0
      set last ""
      foreach point [$end points] {
        set pin [$point pin]
        set arrival [expr {[$point arrival] * 1e12}]
        if {$last ne "" && [get_property $pin direction] eq "output" && [string match hold* [get_name [$pin instance]]]} {
          set delay [expr {$delay + $arrival - $last}]
        }
        set last $arrival
      }
      lappend before [expr {$slack - $delay}]
    }
    set before [lsort -real $before]

    # paths out to other registers
    set out ""
    foreach end [find_timing_paths -from $clock_pins -path_delay min -corner fast \
                   -group_path_count [expr {2 * [llength $clock_pins]}] -endpoint_path_count 1] {
      if {![dict exists $inside [get_name [[$end pin] instance]]]} {
        set out [expr {[$end slack] * 1e12}]
        break
      }
    }

    puts $handle [format "%-15s %-46s %5d %6s %8s %8s %15s %15s %8s %15s %8s" \
      $bus $name [dict size $registers] $cells [figure $setup] [figure $enable] {*}$arrivals [figure $hold] \
      "[figure [lindex $before 0]] [figure [lindex $before [expr {[llength $before] / 2}]]]" [figure $out]]
    set cells ""
  }
}
close $handle
puts [read [set handle [open $report_dir/input_registers.rpt]]]
close $handle
