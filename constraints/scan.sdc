# SOUTH: SCAN AND TEST PINS
# Chains 0 to 6 shift on clk_core and chain 7 on clk_fabric. The tester gives each pin half of
# its clock's period, which is the 25 ns budget at the 50 ns shift clocks.
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]
set core_scan_budget [expr {$clk_core_period / 2.0}]
set fabric_scan_budget [expr {$clk_fabric_period / 2.0}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set test_inputs [get_ports {scan_en test_mode}]

set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[7]}]

# The scan enable and the test mode reach both scanned domains.
set_input_delay {*}$core_outside -max $core_scan_budget $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_input_delay {*}$fabric_outside -max $fabric_scan_budget -add_delay $test_inputs
set_input_delay {*}$fabric_outside -min 0.0 -add_delay $test_inputs
