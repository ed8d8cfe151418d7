# FUNCTIONAL PINS IN SHIFT
# The tester holds the stream, correction and host inputs still while it shifts.
set_case_analysis 0 [get_ports -filter "direction == input" {s_axis_* m_axis_* ahb_*}]
# The tester reads no functional output while it shifts, so these paths keep only a bound of half a shift period.
set_max_delay [expr {$clk_core_period / 2.0}] -to [get_ports -filter "direction == output" {s_axis_* m_axis_* ahb_*}]
