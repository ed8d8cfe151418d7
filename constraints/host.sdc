# SOUTH: AHB-LITE
set fabric_outside [at_mean_arrival clk_fabric]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]

set_input_delay {*}$fabric_outside -max 4.5 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 4.5 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs
