source [file join [file dirname [info script]] .. .. flow constraints func.sdc]

# top-level revision
# the jagged input and the dense output leave half of the period to the top
set revised_share [expr {0.50 * $clk_period}]
set_input_delay {*}$core -max $revised_share [get_ports {jag_in_tdata* jag_in_tvalid jag_in_tlast}]
set_output_delay {*}$core -max $revised_share [get_ports {tile_out_tdata* tile_out_tvalid tile_out_tlast}]
