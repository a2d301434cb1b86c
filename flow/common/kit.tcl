# IHP SG13G2 views and wire parasitics

proc read_kit_views {sram_masters} {
    set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    read_lef $ref/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $ref/sg13g2_sram/lef/$master.lef
    }
}

# Liberty files of one corner, cells first
proc kit_liberty_files {corner sram_masters} {
    set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set conditions {
        slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
        typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
        fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    }
    lassign [dict get $conditions $corner] cell_library sram_condition
    set files [list $ref/sg13g2_stdcell/lib/$cell_library.lib]
    foreach master $sram_masters {
        lappend files $ref/sg13g2_sram/lib/${master}_$sram_condition.lib
    }
    return $files
}

proc read_kit_timing {sram_masters} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file [kit_liberty_files $corner $sram_masters] {
            read_liberty -corner $corner $file
        }
    }
}

# A session of one corner, as the sign-off times a generated clock and as
# each timing view must be written
proc read_kit_corner {corner sram_masters} {
    foreach file [kit_liberty_files $corner $sram_masters] {
        read_liberty $file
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
