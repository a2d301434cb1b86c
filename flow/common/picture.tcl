# Layout picture from a DEF, drawn by the open tool without a display

source [file join [file dirname [info script]] kit.tcl]
source $::env(PICTURE_SETTINGS)

if {![info exists sram_masters]} {
    set sram_masters {}
}
read_kit_views $sram_masters
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

# Cells, macros and straps without the rails
save_image -width 800 -display_option {Layers/Metal1 false} $::env(PICTURE_PNG)
