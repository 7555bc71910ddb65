# both corners, as in routing
if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) "slow fast"
}
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# the estimate that a stage's hold repair works from
# cts: placement estimate; groute: global routes; routed: the extraction of
# the routed repair; final: the final stage's parasitics file
set stage [setting STAGE final]
set databases {cts cts.odb groute groute.odb routed final.odb final final.odb}
if {![dict exists $databases $stage]} {
  stage_fail "unknown stage $stage"
}
set database [file join $out_dir [dict get $databases $stage]]
if {![file exists $database]} {
  stage_fail "no database $database"
}
load_design $database
set ::clock_tree_built 1
read_constraints [setting SDC ""] $report_dir/${stage}_hold_ends_sdc.log
set block [ord::get_db_block]

switch $stage {
  cts {
    estimate_parasitics -placement
  }
  groute {
    estimate_parasitics -global_routing
  }
  routed {
    extract_for_timing $platform_dir/rcx_patterns.rules
  }
  final {
    foreach corner $corners {
      read_spef -corner $corner $out_dir/final.spef
    }
  }
}

# the cell that drives an end's net
proc end_driver {block name} {
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      return ""
    }
    set net [$bterm getNet]
  }
  if {$net eq "NULL"} {
    return ""
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  return [[$driver getInst] getName]
}

# hold slack of every end at the fast corner, in both modes
set table $report_dir/${stage}_hold_ends.tsv
set handle [open $table w]
puts $handle [join {mode role pin slack_ps driver start} \t]
set drivers [dict create]
foreach mode {func shift} value {0 1} {
  set_case_analysis $value [get_ports scan_en]
  set count 0
  foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [sta::get_full_name [$end pin]]
    if {![dict exists $drivers $pin]} {
      dict set drivers $pin [end_driver $block $pin]
    }
    puts $handle [join [list $mode [$end check_role] $pin [format %.3f [expr {[$end slack] * 1e12}]] \
      [dict get $drivers $pin] [sta::get_full_name [get_property $end startpoint]]] \t]
    incr count
  }
  unset_case_analysis [get_ports scan_en]
  puts "$stage $mode: $count ends"
}
close $handle
puts "hold ends written to $table"
