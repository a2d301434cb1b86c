# Layout picture from a DEF, drawn by the open tool without a display

source [file join [file dirname [info script]] kit.tcl]
source $::env(PICTURE_SETTINGS)

read_kit_views $sram_masters
read_def $::env(PICTURE_DEF)

# Cells, macros and straps without the rails
save_image -width 800 -display_option {Layers/Metal1 false} $::env(PICTURE_PNG)
