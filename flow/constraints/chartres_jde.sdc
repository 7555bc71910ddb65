set_units -time ps -capacitance fF

# clocks
if {$mode eq "shift"} {
  set clk_period 10000
  set reg_clk_period 10000
} else {
  set clk_period 938
  set reg_clk_period 4000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# the SRAMs have a typical view only, so they take twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# scan enable
if {$mode eq "func"} {
  # low in functional operation
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
}

# board
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

proc set_port_budget {reference delay inputs outputs} {
  set_input_delay {*}$reference -max $delay [get_ports $inputs]
  set_input_delay {*}$reference -min 0 [get_ports $inputs]
  set_output_delay {*}$reference -max $delay [get_ports $outputs]
  set_output_delay {*}$reference -min 0 [get_ports $outputs]
}

set stream_share [expr {0.40 * $clk_period}]
if {$mode eq "shift"} {
  set gradient_share [expr {0.40 * $clk_period}]
} else {
  set gradient_share [expr {0.45 * $clk_period}]
}

# west edge, lengths and jagged rows
set_port_budget $core $stream_share \
  {len_in_tdata* len_in_tvalid len_in_tlast jag_in_tdata* jag_in_tvalid jag_in_tlast} \
  {len_in_tready jag_in_tready}

# west edge, packed gradient rows
set_port_budget $core $gradient_share \
  {grad_out_tready} \
  {grad_out_tdata* grad_out_tvalid grad_out_tlast}

# east edge, padded tiles
set_port_budget $core $stream_share \
  {tile_out_tready} \
  {tile_out_tdata* tile_out_tvalid tile_out_tlast}

# east edge, gradient tiles
set_port_budget $core $gradient_share \
  {grad_in_tdata* grad_in_tvalid grad_in_tlast} \
  {grad_in_tready}

# south edge, register port
set register_share [expr {0.40 * $reg_clk_period}]
set_port_budget $register_port $register_share \
  {reg_req reg_we reg_addr* reg_wdata*} \
  {reg_ack reg_rdata*}

# south edge, scan
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_port_budget $core $stream_share $core_scan_in $core_scan_out
set_port_budget $register_port $register_share {scan_in[16]} {scan_out[16]}

# scan enable, read by flops and clock gates of both clocks
set_input_delay {*}$core -max $stream_share [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$register_port -max $register_share -add_delay [get_ports scan_en]
set_input_delay {*}$register_port -min 0 -add_delay [get_ports scan_en]

# resets
# rst_n is asynchronous and reaches only the core's jde_reset_sync, whose flops
# resolve its release, so the release is bounded by one core period
set_max_delay 938 -ignore_clock_latency -from [get_ports rst_n]
# no removal check on rst_n, for the reason above
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n likewise reaches only the register port's jde_reset_sync, and its
# release is bounded by one reg_clk period
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
# no removal check on reg_rst_n, for the reason above
set_false_path -hold -from [get_ports reg_rst_n]

# crossings between clk and reg_clk
# every crossing is a jde_sync level or a bus held static while its synchronised
# request or acknowledge is high, and one core period bounds the skew between bits
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# the same bound toward the core
set_max_delay 938 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# the synchroniser's first stage takes the place of a hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# the same toward the core
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
