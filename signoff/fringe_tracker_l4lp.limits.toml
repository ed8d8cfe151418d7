kind = "block"
kit = "ihp-sg13g2"

# the power-recovered four-lane grade: the area-recovered grade's 45,767
# synthesized cells, with its clock gates and read multiplexers, give an
# estimate of about 49,000; this is the ceiling, twice that
cells = 98000

[limits]
# 2% per rail at 1.25 times the workload's power; static drop is linear
# in current, so 1.6% at the workload's power
ir_drop_pct = 1.6

[routing]
# TopMetal2 belongs to the chip
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[decks]
density = true

# CLOCKS

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fabric"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# PORTS

[[timing.port]]
name = "s_axis_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["trst_n", "tms", "tdi", "tdo", "tdo_oe", "bsr_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# every other port, clocks and resets included, in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT AND LATENCY
# from the workload run's lines FIGURE lanes, FIGURE frame_cycles and FIGURE latency_cycles

[[goal]]
figure = "bench_lanes"
min = 4
max = 4

[[goal]]
figure = "sustained_frame_lane_cycles"
value = "bench_frame_cycles * bench_lanes"
max = 30720

[[goal]]
figure = "latency_tail_cycles"
value = "bench_latency_cycles - 30720 / bench_lanes"
max = 256

# POWER
# 8% below the area-recovered grade's 94.6 mW in the sustained window at the
# typical corner, from the costed recovery candidates

[[goal]]
figure = "power_mw"
max = 87.0
