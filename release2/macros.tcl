# Macro placement of release 2.0

source flow/common.tcl
open_stage 1_2_tracks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Sort the macros by master, and the metadata banks by way and bank.
set staging {}
set allocator {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x128"} {
        if {[regexp {u_way([0-9]+)_bank([0-9]+)} $name -> way bank]} {
            dict set metadata $way $bank $inst
        } else {
            lappend staging $inst
        }
    } elseif {$master eq "fakeram7_256x32"} {
        lappend allocator $inst
    }
}
foreach way [concat $south_ways $north_ways] {
    foreach bank {0 1} {
        if {![dict exists $metadata $way $bank]} {
            fail "no metadata macro for way $way bank $bank"
        }
    }
}
if {[llength $staging] != 2 || [llength $allocator] != 2} {
    fail "expected two staging and two allocator macros, found [llength $staging] and [llength $allocator]"
}
set staging [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $staging]
set allocator [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $allocator]

# Round a coordinate up or down to the macro grid.
proc grid_up {value step} {
    return [expr {$step * ceil($value / $step - 1e-6)}]
}
proc grid_down {value step} {
    return [expr {$step * floor($value / $step + 1e-6)}]
}

# Size of a macro in microns.
proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Place one pair face to face across the pin channel, the west macro with its pins east and the east one with its pins west.
# In the south row the address pins point up into the middle band, in the north row down.
proc place_pair {west east x row} {
    global core_y0 core_y1 macro_channel macro_grid_x
    lassign [macro_size $west] width height
    if {$row eq "south"} {
        set y $core_y0
        set west_orient MY
        set east_orient R0
    } else {
        set y [expr {$core_y1 - $height}]
        set west_orient R180
        set east_orient MX
    }
    set x [grid_up $x $macro_grid_x]
    set east_x [grid_up [expr {$x + $width + $macro_channel}] $macro_grid_x]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation $west_orient -exact
    place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation $east_orient -exact
    puts "[$west getName] $west_orient and [$east getName] $east_orient at x [format %.3f $x], $row row"
    return [list [expr {$x + $width}] $east_x [expr {$east_x + $width}] $height]
}

# Metadata pairs from the west edge, south and north rows. Release 1.0 faces the two banks of a way across a
# channel; bank_pairs faces bank 0 of two ways across one channel and bank 1 across the next, so that the address
# and write nets of one bank stay in one channel of each row.
proc metadata_pairs {ways} {
    global metadata macro_arrangement
    set pairs {}
    if {$macro_arrangement eq "bank_pairs"} {
        lassign $ways first second
        foreach bank {0 1} {
            lappend pairs [list [dict get $metadata $first $bank] [dict get $metadata $second $bank]]
        }
    } else {
        foreach way $ways {
            lappend pairs [list [dict get $metadata $way 0] [dict get $metadata $way 1]]
        }
    }
    return $pairs
}
if {$macro_arrangement ni {release10 staging_north bank_pairs}} {
    fail "unknown macro arrangement $macro_arrangement"
}
set channels {}
set row_end {}
foreach row {south north} ways [list $south_ways $north_ways] {
    set x $core_x0
    foreach pair [metadata_pairs $ways] {
        lassign $pair west east
        lassign [place_pair $west $east $x $row] channel_x0 channel_x1 pair_end height
        lappend channels $row $channel_x0 $channel_x1 $height
        set x [expr {$pair_end + $pair_gap}]
    }
    dict set row_end $row $pair_end
}

# Staging pair in the south-east corner, or in the north-east corner north of the east pins.
set staging_row [expr {$macro_arrangement eq "staging_north" ? "north" : "south"}]
lassign [macro_size [lindex $staging 1]] width height
set x [grid_down [expr {$core_x1 - 2 * $width - $macro_channel - $macro_grid_x}] $macro_grid_x]
lassign [place_pair [lindex $staging 0] [lindex $staging 1] $x $staging_row] channel_x0 channel_x1 pair_end height
lappend channels $staging_row $channel_x0 $channel_x1 $height

# Allocator pair on the edge that the staging pair leaves, east of the metadata pairs.
set allocator_row [expr {$staging_row eq "south" ? "north" : "south"}]
lassign [macro_size [lindex $allocator 0]] width height
set x [expr {[dict get $row_end $allocator_row] + $allocator_offset}]
lassign [place_pair [lindex $allocator 0] [lindex $allocator 1] $x $allocator_row] channel_x0 channel_x1 pair_end height
lappend channels $allocator_row $channel_x0 $channel_x1 $height
puts "macro arrangement $macro_arrangement"

# Keep cells out of each macro's halo and out of the pin channels.
proc blockage {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set x0 [expr {max($core_x0, double([$box xMin]) / $dbu - $macro_halo)}]
    set y0 [expr {max($core_y0, double([$box yMin]) / $dbu - $macro_halo)}]
    set x1 [expr {min($core_x1, double([$box xMax]) / $dbu + $macro_halo)}]
    set y1 [expr {min($core_y1, double([$box yMax]) / $dbu + $macro_halo)}]
    blockage $x0 $y0 $x1 $y1
}
foreach {row x0 x1 height} $channels {
    if {$row eq "south"} {
        blockage $x0 $core_y0 $x1 [expr {$core_y0 + $height}]
    } else {
        blockage $x0 [expr {$core_y1 - $height}] $x1 $core_y1
    }
}

# Stop where macros side by side neither abut nor keep the spacing of their obstructions.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set least_gap [expr {round($pair_gap * $dbu)}]
foreach west_box $macro_boxes {
    lassign $west_box west_name x0 y0 x1 y1
    foreach east_box $macro_boxes {
        lassign $east_box east_name a0 b0 a1 b1
        if {$a0 < $x1 || $b0 >= $y1 || $y0 >= $b1} continue
        set gap [expr {$a0 - $x1}]
        if {$gap > 0 && $gap < $least_gap} {
            fail "macros $west_name and $east_name stand [format %.3f [expr {double($gap) / $dbu}]] um apart, under $pair_gap um"
        }
        if {$gap < round($macro_channel * $dbu)} {
            puts "$west_name and $east_name stand [format %.3f [expr {double($gap) / $dbu}]] um apart"
        }
    }
}

check_macros
save_stage 1_3_macros
