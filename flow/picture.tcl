set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$flow_home/platforms/asap7"}]
set def_file $::env(DEF)
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : [file rootname $def_file]}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeram7_256x32} {
  read_lef $platform_dir/lef/$memory.lef
}
read_def $def_file

# cells, macros and pins
save_image -resolution 0.15 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $image.png

# floorplan and grid
# display options stay set from one picture to the next
save_image -resolution 0.15 \
  -display_option {Nets/Power true} \
  -display_option {Nets/Ground true} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  ${image}_grid.png
