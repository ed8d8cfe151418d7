# DESIGN
set top fringe_tracker
set accumulator_master RM_IHPSG13_1P_256x48_c2_bm_bist
set phasor_master RM_IHPSG13_1P_512x32_c2_bm_bist
set loop_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_masters [list $accumulator_master $phasor_master $loop_master]

# FLOORPLAN
set core_utilization 0.52
set aspect_ratio 1.4
set macro_halo 10.0
set macro_channel 80.0
set keepout_size 120.0
# Rails and their vias at the core's edge stay inside the die: this margin at the sides,
# one row at the bottom and the top, where the rows' grid starts at the die's corner.
set core_margin 2.4
set site CoreSite

# Routing tracks on the cells' grid; the layer pitches of the LEF miss it.
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42
set signal_layers Metal2-TopMetal1
set top_signal_layer TopMetal1

# PINS
set west_pins {s_axis_* clk_core rst_core_n}
set east_pins {m_axis_*}
set south_pins {ahb_* clk_fabric rst_fabric_n tck trst_n tms tdi bsr_* tdo tdo_oe test_mode scan_en scan_in* scan_out*}
set pin_horizontal_layer Metal3
set pin_vertical_layer Metal2
set pin_edge_margin 20.0

# POWER GRID
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set top_strap_width 6.0
set top_strap_spacing 4.0
set top_straps_per_third 6
# The chip's TopMetal2 straps cross the block in two rows; each row is a VDD strap and a VSS
# strap 30 um apart, and crosses the TopMetal1 straps at a sixth, a half and five sixths of the width.
set supply_rows {0.25 0.75}
set supply_columns {0.16666666666667 0.5 0.83333333333333}
set supply_row_gap 30.0
set supply_pin_height 10.0

# SCAN
# Plain flop and its scan twin with the same outputs.
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_flops {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set clock_gate_masters {sg13g2_slgcp_1}
# Chains per clock; the TAP's clock has none, as the TAP stays out of scan.
set scan_chains {clk_core 7 clk_fabric 1}
set unscanned_clocks {tck}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set synchronizer_first_stages {*.stage1*}
set scan_max_imbalance 1
set scan_enable_max_fanout 8

# PLACEMENT
set place_density 0.62
# Delay cells stay free for hold repair.
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set setup_slack_target -0.42
