# Layout picture

source flow/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach settings_file $::env(FLOW_SETTINGS) {
        source $settings_file
    }
}

# The layout tool writes no picture, so this script runs in OpenROAD on a DEF, the placed one unless PICTURE_DEF
# and PICTURE_PNG name another.
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$::env(FLOW_BUILD)/2_place.def"}]
set png_file [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$::env(FLOW_BUILD)/place.png"}]
# Draw at 0.25 um a pixel unless PICTURE_RESOLUTION asks for another.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
# PICTURE_STYLE=floorplan leaves out the wires and the fill, and names the macros and the pin sides in letters
# PICTURE_TEXT um tall, for a picture that is scaled down after drawing.
set style [expr {[info exists ::env(PICTURE_STYLE)] ? $::env(PICTURE_STYLE) : "routed"}]
set text_scale [expr {[info exists ::env(PICTURE_TEXT)] ? $::env(PICTURE_TEXT) : 1.5}]
set text_size [expr {round($text_scale / $resolution)}]
if {$style ni {routed floorplan}} {
    puts "PICTURE_STYLE is $style, not routed or floorplan"
    exit 1
}
read_lef $tech_lef
foreach vt $layout_vts {
    read_lef [kit_lef $vt]
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Signal pins of each die edge: count, span along the edge, and the prefixes of their names.
proc pin_sides {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set sides {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        if {[$box xMin] <= [$die xMin]} {
            set side west
            set along [$box yMin]
        } elseif {[$box xMax] >= [$die xMax]} {
            set side east
            set along [$box yMin]
        } elseif {[$box yMax] >= [$die yMax]} {
            set side north
            set along [$box xMin]
        } else {
            set side south
            set along [$box xMin]
        }
        set along [expr {double($along) / $dbu}]
        if {![dict exists $sides $side]} {
            dict set sides $side [list 0 $along $along {}]
        }
        lassign [dict get $sides $side] count low high prefixes
        set prefix [lindex [split [$bterm getName] {_[}] 0]
        if {$prefix ni $prefixes} {
            lappend prefixes $prefix
        }
        dict set sides $side [list [incr count] [expr {min($low, $along)}] [expr {max($high, $along)}] $prefixes]
    }
    return $sides
}

gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    set area [list 0 0 $die_x1 $die_y1]
    if {$style eq "floorplan"} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Instances/Physical/Fill cell" visible false

        # Name each macro by its wrapper instance, in two lines, such as way0 over bank1.
        set line [expr {1.6 * $text_scale}]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set words [split [regsub {^u_} [lindex [split [$inst getName] .] end-1] ""] _]
            gui::add_label $x [expr {$y + $line / 2}] [lindex $words 0] center white $text_size
            gui::add_label $x [expr {$y - $line / 2}] [join [lrange $words 1 end]] center white $text_size
        }

        # Mark the span of the pins on each edge outside the die, with their count and name patterns beside it.
        set margin 34.0
        set offset 1.0
        dict for {side figures} [pin_sides] {
            lassign $figures count low high prefixes
            set middle [expr {($low + $high) / 2}]
            set patterns [lmap prefix $prefixes { string cat $prefix _* }]
            switch $side {
                west {
                    gui::add_ruler -$offset $low -$offset $high $side
                    set x [expr {-0.55 * $margin}]
                }
                east {
                    gui::add_ruler [expr {$die_x1 + $offset}] $low [expr {$die_x1 + $offset}] $high $side
                    set x [expr {$die_x1 + 0.55 * $margin}]
                }
                north {
                    gui::add_ruler $low [expr {$die_y1 + $offset}] $high [expr {$die_y1 + $offset}] $side
                    gui::add_label $middle [expr {$die_y1 + $margin / 2}] "$count pins: [join $patterns {, }]" center white $text_size
                    continue
                }
                south {
                    gui::add_ruler $low -$offset $high -$offset $side
                    gui::add_label $middle [expr {-$margin / 2}] "$count pins: [join $patterns {, }]" center white $text_size
                    continue
                }
            }
            set y [expr {$middle + $line * [llength $patterns] / 2.0}]
            foreach text [concat [list "$count pins"] $patterns] {
                gui::add_label $x $y $text center white $text_size
                set y [expr {$y - $line}]
            }
        }
        set area [list -$margin -$offset [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}]]
    }
    save_image -resolution $resolution -area $area $png_file
} false
