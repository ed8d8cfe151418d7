# WEST: CORRELATOR STREAM
set core_outside [at_mean_arrival clk_core]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid}]

set_input_delay {*}$core_outside -max 3.3 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs

# TREADY runs back along the same path as the data, so it takes the west budget as an output.
set_output_delay {*}$core_outside -max 3.3 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# EAST: CORRECTIONS
set correction_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

set_output_delay {*}$core_outside -max 4.2 $correction_outputs
set_output_delay {*}$core_outside -min 0.0 $correction_outputs

# TREADY comes back from across the die, so it takes the east budget as an input.
set_input_delay {*}$core_outside -max 4.2 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
