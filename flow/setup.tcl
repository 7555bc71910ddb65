set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir netlist.tcl]
# the router's own commands, behind procedures of plain names
source [file join [file dirname $flow_dir] tools router.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design [setting DESIGN chartres_jde]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set out_dir [file normalize [setting OUT build/pnr/manual]]
set report_dir [file join $out_dir reports]
file mkdir $report_dir
set_thread_count [setting THREADS 4]

# technology and cells
set memory_masters {fakeram_256x64 fakeram7_256x32}
set lef_files [concat \
  [setting TECH_LEF $platform_dir/lef/asap7_tech_1x_201209.lef] \
  [setting CELL_LEFS [lmap flavour {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]] \
  [setting MACRO_LEFS [lmap memory $memory_masters { string cat $platform_dir/lef/$memory.lef }]]]

# timing views
# the memories have a typical view only, so the same file stands in at every
# corner and the SDC derates it
proc platform_libraries {tag} {
  global platform_dir memory_masters
  set libraries {}
  foreach flavour {RVT LVT SLVT} {
    dict for {family issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend libraries {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${tag}_nldm_${issue}.lib*]
    }
  }
  foreach memory $memory_masters {
    lappend libraries $platform_dir/lib/NLDM/$memory.lib
  }
  return $libraries
}

set corners [setting CORNERS slow]
set corner_libraries [dict create \
  slow [setting LIB_SLOW [platform_libraries SS]] \
  fast [setting LIB_FAST [platform_libraries FF]]]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach library [dict get $corner_libraries $corner] {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $library
    } else {
      read_liberty $library
    }
  }
}

# design and wire estimates
# the platform takes 51 ohm/um for clock wires, which overstates a tree
# routed on M5, so clock nets are estimated on that layer
proc load_design {design_file} {
  global lef_files platform_dir design
  if {[file extension $design_file] eq ".odb"} {
    read_db $design_file
  } else {
    foreach lef $lef_files {
      read_lef $lef
    }
    read_verilog $design_file
    link_design $design
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

set signal_layers M2-M7
set clock_layers M4-M7
