# CLOCK DOMAIN CROSSINGS
# The three clocks are asynchronous. Every crossing ends in a two-stage synchronizer or in a word
# that the request/acknowledge handshake holds stable, so it needs no phase relation, only a bound:
# one period of the faster clock, which keeps a held word settled before its request is seen.
set core_fabric_bound [expr {min($clk_core_period, $clk_fabric_period)}]
set core_tap_bound [expr {min($clk_core_period, $tck_period)}]

# Host requests, held write data and the synchronized interrupt between core and fabric
set_max_delay $core_fabric_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Same crossing in the other direction
set_max_delay $core_fabric_bound -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Synchronizer inputs have no hold relation to the foreign clock
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Same for the other direction
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# TAP instructions into the core: BIST start and control
set_max_delay $core_tap_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
# BIST result back to the TAP
set_max_delay $core_tap_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
# Synchronizer inputs have no hold relation to the foreign clock
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
# Same for the other direction
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

# RESET INPUTS
# Both resets assert asynchronously and release through ft_reset_sync (bypassed in test mode),
# so the pins carry no input delay and keep only a bound of one period of their clock.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports rst_core_n]
# The release is resynchronized, so the reset pin has no hold relation to the clock
set_false_path -hold -from [get_ports rst_core_n]
# Fabric reset, bounded like the core reset
set_max_delay $clk_fabric_period -ignore_clock_latency -from [get_ports rst_fabric_n]
# Fabric reset release is resynchronized too
set_false_path -hold -from [get_ports rst_fabric_n]
