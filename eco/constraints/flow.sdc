source [file join [file dirname [info script]] .. .. flow constraints flow.sdc]

# top-level revision
# the jagged input (values and lengths) and the dense output leave half of
# the period to the top; the jagged input's tready outputs keep their share
set revised_share [expr {0.50 * $clk_period}]
set_input_delay {*}$core -max $revised_share [get_ports {jag_in_tdata* jag_in_tvalid jag_in_tlast len_in_tdata* len_in_tvalid len_in_tlast}]
set_output_delay {*}$core -max $revised_share [get_ports {tile_out_tdata* tile_out_tvalid tile_out_tlast}]
