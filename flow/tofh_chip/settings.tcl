# tofh_chip layout settings, by stage

# session
set design tofh_chip
set core_instance u_core
set core_master tofh_core
set thread_count 4
set signal_layer_min Metal1
set signal_layer_max Metal5

# pad ring, from the die edge inwards
set seal_ring_offset 70
set bond_pad_size 70
set io_cell_height 180
set power_ring_band 40
set sites_per_side 24
set bond_pad_master bondpad_70x70
set corner_master sg13g2_Corner
set io_filler_masters {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
    sg13g2_Filler400 sg13g2_Filler200}
# the bond pad sits on the pad's outer edge, centred on the 80 um cell
set bond_pad_offset {5 -70}

# Pad sites, 24 a side. North and south run west to east, west and east
# top to bottom. An entry is a signal (a bus range takes one site a bit), a
# supply net (VDD on the north side is pad u_pad_vdd_north) or - for an
# unbonded site. The supplies take the 4th, 10th, 16th and 22nd site of
# every side, with the core supplies in the middle. The signals keep the
# order of the core's pins along each side, so no two pad-to-core routes
# cross: link_data[16] follows link_data[15] round the northwest corner,
# and rdo_clk and rdo_valid sit in the middle of the readout data.
set pad_sites_north {
    clk_core link_data[16:17] IOVDD link_data[18:22] VDD link_data[23:27] VSS link_data[28:31]
    - IOVSS - -
}
set pad_sites_west {
    clk_link link_valid link_data[15] IOVDD link_data[14:10] VDD link_data[9:5] VSS link_data[4:0]
    IOVSS link_rst_n -
}
set pad_sites_east {
    rdo_data[0:2] IOVDD rdo_data[3:7] VDD rdo_clk rdo_valid rdo_data[8:10] VSS rdo_data[11:15]
    IOVSS - -
}
set pad_sites_south {
    spi_sck spi_cs_n spi_mosi IOVDD spi_miso irq rst_n test_mode scan_en VDD
    - - - - - VSS - - - - - IOVSS - -
}

# chip power ring, in the band between the pads and the core, and TopMetal2
# straps across the core between the pads of the west and east sides. The
# ring has VDD outside and VSS inside. Every core supply pad joins it with
# wires of its own, kept 5 um inside the pad's edges, in strips of at most
# 20 um, because top metal wider than 30 um needs slits.
set ring_layers {TopMetal2 TopMetal1}
set ring_width 12
set ring_spacing 5
set ring_pad_offset 3
set join_margin 5
set join_strip_width 20
set join_strip_gap 5
set strap_layer TopMetal2
set strap_width 10

# routing
set global_route_adjustment 0.3
