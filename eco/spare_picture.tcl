# Layout picture with the spare clusters

source flow/settings.tcl

set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]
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

# Box each cluster by the cells that carry its name.
set boxes {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    if {[dict exists $boxes $cluster]} {
        lassign [dict get $boxes $cluster] x0 y0 x1 y1
        dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
puts "picture: [dict size $boxes] spare clusters"

# Spares that a metal-only fix uses, named in its edits file, if PICTURE_EDITS gives one.
set used {}
if {[info exists ::env(PICTURE_EDITS)]} {
    set file [open $::env(PICTURE_EDITS)]
    foreach line [split [read $file] \n] {
        if {[regexp {^(?:dis)?connect (spare_\S+) } $line -> name]} {
            dict set used $name 1
        }
    }
    close $file
    puts "picture: [dict size $used] spares used by the fix"
}

gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false

    # Highlight the spares and name each cluster above it.
    select -type Inst -name spare_* -highlight 0
    foreach name [dict keys $used] {
        select -type Inst -name $name -highlight 1
    }
    dict for {cluster box} $boxes {
        lassign [lmap value $box { expr {double($value) / $dbu} }] x0 y0 x1 y1
        gui::add_label [expr {($x0 + $x1) / 2}] [expr {$y1 + 2.5}] $cluster center yellow [expr {round(2.0 / $resolution)}]
    }
    save_image -resolution $resolution -area [list 0 0 $die_x1 $die_y1] $png_file
} false
puts "picture: wrote $png_file"
