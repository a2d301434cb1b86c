# tofh_core power grid

source [file join [file dirname [info script]] setup.tcl]
begin_stage pdn

read_db $build_dir/floorplan/floorplan.odb
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails under the rows and TopMetal1 straps over everything. The
# straps are the block's supply pins, and the chip joins them from its own
# TopMetal2, so the core draws nothing on TopMetal2. With about 100 mW at
# 1.2 V and the logic packed at 50 mW/mm2, a rail between two VDD straps
# drops about 0.1 mV and a via stack from rail to strap about 0.4 mV, far
# inside the core's 16 mV share. The pitch could be much wider. At
# 100.8 um every SRAM still gets six straps of each net, and the via
# stacks take 4% of the Metal2 and Metal4 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 columns, so Metal5
# straps cross each one and meet the TopMetal1 straps above. VDD! covers
# only the 47 um next to the pin edge, and the strap offset and pitch put
# a VDD strap over that band in R0 and in MX alike.
define_pdn_grid -name sram -macro -cells [join $sram_masters |] -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_macros $macro_halo
check_supplies

end_stage $build_dir/pdn pdn
