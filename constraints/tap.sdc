# SOUTH: TAP AND BOUNDARY REGISTER
set tap_outside [at_mean_arrival tck]
set tap_inputs [get_ports {trst_n tms tdi bsr_tdo}]
set boundary_outputs [get_ports {bsr_mode bsr_capture bsr_shift bsr_update}]

set_input_delay {*}$tap_outside -max 25.0 $tap_inputs
set_input_delay {*}$tap_outside -min 0.0 $tap_inputs
set_output_delay {*}$tap_outside -max 25.0 $boundary_outputs
set_output_delay {*}$tap_outside -min 0.0 $boundary_outputs

# TDO and its enable change on the falling edge of TCK (IEEE 1149.1), so their 25 ns budget
# counts from that edge: the block has the first half of the period and the chip the second.
set_output_delay {*}$tap_outside -clock_fall -max 25.0 [get_ports {tdo tdo_oe}]
set_output_delay {*}$tap_outside -clock_fall -min 0.0 [get_ports {tdo tdo_oe}]
