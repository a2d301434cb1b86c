# tofh_core layout settings, by stage

# session
set design tofh_core
set thread_count 4
set sram_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
# cells that no repair may add
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set signal_layer_min Metal1
set signal_layer_max Metal5
set delay_cell_pattern sg13g2_dlygate*

# floorplan
set utilization_target 52
set core_side 2373.5
# clock tree and repair add 15 to 20% to the cell area
set tree_repair_growth 1.175
set core_margin 10
set macro_halo 20
set bank_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set fifo_master RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_channel 220
# rows above and beside the FIFO for the link receiver
set fifo_north_band 60
set fifo_west_strip_min 100
set row_min_width 10

# pins, listed west to east on the north and south sides and top down on
# the west and east sides
set pins_north {clk_core link_data[16:31]}
set pins_west {clk_link link_valid link_data[15:0] link_rst_n}
set pins_east {rdo_data[0:7] rdo_clk rdo_valid rdo_data[8:15]}
set pins_south {spi_sck spi_cs_n spi_mosi spi_miso irq rst_n test_mode scan_en}
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set corner_pin_offset 30
set readout_output_cells u_readout.u_output.*
set readout_region_width 150

# power grid
set rail_width 0.44
set strap_width 4.0
set strap_pitch 100.8
set strap_offset 25.2
set sram_strap_width 4.0
set sram_strap_pitch 40.0
set sram_strap_offset 20.0

# placement
set mode_ports {test_mode scan_en}
set port_buffer sg13g2_buf_4
set place_density 0.6
set setup_wns_target -0.5

# scan
set scan_chain_count 8
set scan_chain_spread 0.1

# clock tree
set late_stage_thread_count 8
set clock_leaf_fanout 8
# The tree's own skew. The specification allows 0.6 ns in all, routing and
# the SRAM latency included.
set clock_tree_max_skew 0.25
# Internal clock latency of the SRAMs at the slow corner, from the plan
set sram_clock_latency 0.85
set readout_leaf_registers u_readout.u_output.rdo_*
set readout_clock_head u_readout.u_output.u_rdo_clock.u_invert
set readout_root_buffer sg13g2_buf_8
set readout_leaf_buffer sg13g2_buf_4
set readout_leaf_count 3
# Hold into the SRAMs needs 0.1 ns. The specification keeps the hold
# buffers under 8% of the cell area.
set hold_margin 0.1
set hold_area_limit 8

# routing
set clock_layer_min Metal3
set clock_layer_max Metal5
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30

# finishing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
