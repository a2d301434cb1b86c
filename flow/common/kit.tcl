# IHP SG13G2 views and wire parasitics

proc read_kit_views {sram_masters} {
    set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    read_lef $ref/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $ref/sg13g2_sram/lef/$master.lef
    }
}

proc read_kit_timing {sram_masters} {
    set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    define_corners slow fast
    read_liberty -corner slow $ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach master $sram_masters {
        read_liberty -corner slow $ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
        read_liberty -corner fast $ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
    }
}

# Metal1 capacitance is held at a tiny positive value, because the fitted
# one is slightly negative.
proc set_kit_parasitics {} {
    set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.69121e-04
    set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.82832e-04
    set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.66454e-04
    set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 8.57431e-05
    set_layer_rc -via Via1 -resistance 2.0e-3
    set_layer_rc -via Via2 -resistance 2.0e-3
    set_layer_rc -via Via3 -resistance 2.0e-3
    set_layer_rc -via Via4 -resistance 2.0e-3
    set_layer_rc -via TopVia1 -resistance 0.4e-3
    set_layer_rc -via TopVia2 -resistance 0.22e-3
    set_wire_rc -signal -resistance 2.07259e-03 -capacitance 1.73072e-04
    set_wire_rc -clock -resistance 2.48603e-03 -capacitance 1.44812e-04
}

# Cell rails, and the SRAMs' VDD!, VDDARRAY! and VSS! pins
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}
