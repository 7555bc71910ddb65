add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# vias between M6 and M7 get a 78 nm cut pitch, because the default arrays
# break the V6 spacing rule
set v6_pitch 0.078
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.96 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_pitch

# memories
define_pdn_grid -name memories -macro -default -halo $halo
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch $v6_pitch

# north-east banks
# the grad_in pins are to move to the east half of the north edge, and their
# wires will cross these banks on M5 and M7. A sparse grid of their own keeps
# the dense core straps off them
set core [$block getCoreArea]
set northeast {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] + [$box xMax] > 2 * [$core xCenter] && [$box yMin] + [$box yMax] > 2 * [$core yCenter]} {
    regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&} pattern
    lappend northeast "^$pattern\$"
  }
}
define_pdn_grid -name northeast -macro -instances $northeast -halo $halo
add_pdn_stripe -grid northeast -layer M5 -width 0.12 -spacing 0.072 -pitch 8.36 -offset 2.0
add_pdn_stripe -grid northeast -layer M7 -width 0.544 -spacing 0.96 -pitch 16.72 -offset 4.0
add_pdn_connect -grid northeast -layers {M4 M5}
add_pdn_connect -grid northeast -layers {M5 M6}
add_pdn_connect -grid northeast -layers {M6 M7} -cut_pitch $v6_pitch

pdngen
