# SCAN PINS OUTSIDE SHIFT
# The chip holds the scan inputs low outside shift.
set_case_analysis 0 [get_ports scan_in*]
# Nothing reads the scan outputs outside shift, so the paths from the chains' last flops keep only a bound of one core period.
set_max_delay $clk_core_period -to [get_ports scan_out*]
