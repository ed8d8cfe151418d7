# CLOCKS
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name clk_fabric -period $clk_fabric_period [get_ports clk_fabric]
create_clock -name tck -period $tck_period [get_ports tck]

# UNCERTAINTY
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fabric]
set_clock_uncertainty -setup 0.25 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
