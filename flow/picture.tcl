# Layout picture

source flow/settings.tcl

# The layout tool writes no picture, so this script runs in OpenROAD on a DEF, the placed one unless PICTURE_DEF
# and PICTURE_PNG name another.
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$::env(FLOW_BUILD)/2_place.def"}]
set png_file [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$::env(FLOW_BUILD)/place.png"}]
# Draw at 0.25 um a pixel unless PICTURE_RESOLUTION asks for a smaller picture.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
read_lef $tech_lef
foreach vt $layout_vts {
    read_lef [kit_lef $vt]
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def_file

# Draw cells, macros and pins without the supply grid. Display settings need the window, which stays hidden.
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    save_image -resolution $resolution $png_file
} false
