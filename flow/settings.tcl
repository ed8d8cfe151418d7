# DESIGN
set top fringe_tracker
set accumulator_master RM_IHPSG13_1P_256x48_c2_bm_bist
set phasor_master RM_IHPSG13_1P_512x32_c2_bm_bist
set loop_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_masters [list $accumulator_master $phasor_master $loop_master]

# FLOORPLAN
# The outline was fixed at RTL freeze: 1.4 to 1, at 52% of the core that macros, halos and the
# keep-out leave for the frozen netlist's synthesized cells.
set die_width 1866.24
set die_height 1334.34
set core_utilization 0.52
set aspect_ratio 1.4
set macro_halo 10.0
# Vertical routes out of the accumulator channels pass between the macro columns and west of
# the banks. Narrower gaps overflowed the global route across their whole width (run 11).
set macro_column_gap 80.0
set macro_edge_gap 30.0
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

# PARASITICS
# Sign-off extracts once and scales the wire capacitance for its max and min RC corners. Every
# stage estimates and extracts with the same factors, so that repair aims at sign-off's slack.
set corner_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# PLACEMENT
set place_density 0.62
# Delay cells stay free for hold repair.
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set setup_slack_target -0.42

# SPARES
set spare_prefix spare
set spare_clock clk_core
# One set of spares a group on a 150 um grid came to 2.14% of the cells at placement and 1.97% of
# the final cell area, which repair and hold cells grow by a tenth after the spares are placed.
set spare_pitch 140.0
set spare_reach 150.0               ;# every flop within this of a group, x plus y
set spare_design_reach 130.0
set spare_area_share 0.02
set spare_flop sg13g2_sdfrbpq_1
set spare_gates {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_buf_2 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8

# CLOCK TREE
set tree_clocks {clk_core clk_fabric tck}
set clock_tree_cluster_size 8       ;# the library's fanout limit binds the tree too
set clock_tree_cluster_diameter 60.0 ;# um, so that no cluster spans a macro
set clock_tree_max_skew 0.15
set clock_tree_max_slew 0.15       ;# slow corner; sign-off allows 150 ps at typical
set clock_tree_root_buffer sg13g2_buf_8
# The SRAM clock pins are tapped from the tree ahead of the registers. The lead pays for the
# phasor read (6.45 ns at slow) and takes most of the SRAM input hold (up to 1.1 ns at slow).
set macro_clock clk_core
set macro_clock_pin A_CLK
set macro_bist_clock_pin A_BIST_CLK
set macro_bist_clock_limit 0.01    ;# BIST clock pin against the functional one, ns
set macro_clock_lead 0.5
set macro_clock_buffer sg13g2_buf_16
set macro_tap_reach 700.0
set macro_tap_allowance 0.15        ;# first guess of the tap buffer's delay, ns
set macro_tap_wire_delay 0.0002     ;# ns per um from the tap buffer to the macro
set macro_tap_tolerance 0.1
set macro_tap_fanout 8             ;# loads of a tree net, tap buffer included
set macro_tap_rounds 4
set macro_tap_limit 0.5             ;# a tap this far off the lead is taken as wrong
set setup_margin 0.5
set hold_margin 0.1

# ROUTING
set macro_input_buffer sg13g2_buf_4
set macro_channel_depth 60.0        ;# in front of a macro that faces no other
# Cuts in each layer's global-route capacity for pin access and vias, set from what the detailed
# route used. With cuts of 0.3 on Metal2 and 0.1 on Metal4 it put more wires than the global
# route allowed across 241 Metal2 and 578 Metal4 gcell edges, and routed clean (run 11c).
# TopMetal1 has two tracks at most between its straps on a gcell edge: any cut rounds that down
# to one, half of what the detailed router uses.
set route_layer_adjustments {Metal2 0.2 Metal3 0.2 Metal4 0.0 Metal5 0.1 TopMetal1 0.0}
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 10
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# ECO
# Long wires left by the routes round the channels are cut by buffers, and setup repair aims
# past zero to leave room for the extraction that follows.
set eco_max_wire_length 800         ;# um; longer nets are led round the channels
set eco_setup_margin 0.3
set eco_limit_margin 25            ;# percent of the slew and load limits kept in hand
set eco_rounds 2

# TAP OUTPUTS
set tdo_ports {tdo tdo_oe}
set tdo_valid_limit 5.0             ;# ns after the falling edge of tck, slow corner
