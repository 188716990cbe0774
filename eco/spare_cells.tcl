# Spare cells of release 1.2

source flow/common.tcl
source flow/rules.tcl
source eco/common.tcl

set start_odb $::env(SPARE_START)

# Each cluster: kind, master, count and the level that the inputs are tied to. NAND, AND and AOI inputs go low and
# NOR, OR and OAI inputs high, so that the stack of series transistors is off and leaks least.
set spare_mix {
    nand2 NAND2x1_ASAP7_75t_R 2 low
    nor2  NOR2x1_ASAP7_75t_R  2 high
    inv   INVx1_ASAP7_75t_R   2 low
    buf   BUFx2_ASAP7_75t_R   1 low
    and2  AND2x2_ASAP7_75t_R  1 low
    or2   OR2x2_ASAP7_75t_R   1 high
    aoi21 AOI21x1_ASAP7_75t_R 1 low
    oai21 OAI21x1_ASAP7_75t_R 1 high
    aoi22 AOI22x1_ASAP7_75t_R 1 low
    xor2  XOR2x2_ASAP7_75t_R  1 low
    xnor2 XNOR2x2_ASAP7_75t_R 1 low
    flop  SDFHx1_ASAP7_75t_R  1 low
}
set tie_masters {low TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R}
set tie_kinds {low tielo high tiehi}

# Cluster grid: centers on a staggered lattice, every other row shifted by half a pitch, so that the diamonds of
# Manhattan radius spare_radius around them tile the plane. The pitch along x is twice the radius, the row pitch
# once. A cluster spreads a few microns around its center, which the radius leaves for.
set spare_radius [expr {[info exists ::env(SPARE_RADIUS)] ? $::env(SPARE_RADIUS) : 21.0}]

# How far a cell may land from its cluster's center. A center whose first cell finds no room within half of that is
# left out: it lies over a macro, and its neighbors cover the rows around it.
set search_reach $spare_radius

# release 1.1's routed database
read_kit
read_db $start_odb
puts "read $start_odb"
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
set trunks [assign_trunk_rule]

# Take the fill out; the final step fills again.
remove_fillers

# Check every master before anything changes.
foreach {kind master_name count level} $spare_mix {
    if {[$db findMaster $master_name] eq "NULL"} {
        fail "spare master $master_name is not in the kit's views"
    }
}
foreach {level master_name} $tie_masters {
    if {[$db findMaster $master_name] eq "NULL"} {
        fail "tie master $master_name is not in the kit's views"
    }
}

# Count the standard cells of release 1.1.
set start_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} continue
    incr start_cells
}
puts "spares: $start_cells standard cells in release 1.1, taps aside"

# Mark the taken sites of each row: cells, hard blockages, and one site beside every pin-dense cell, since padding is
# a placer setting that the routed database does not keep.
set dense_masters {}
foreach name [pin_dense_masters] {
    dict set dense_masters $name 1
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set rows [lsort -integer -index 1 $rows]
set site_width [lindex $rows 0 4]
set first_row_y [lindex $rows 0 1]
set first_box [[lindex $rows 0 0] getBBox]
set row_height [expr {[$first_box yMax] - [$first_box yMin]}]
set row_ys [lmap entry $rows {lindex $entry 1}]

proc add_taken {y x0 x1} {
    global taken
    dict lappend taken $y [list $x0 $x1]
}

# Mark a box as taken in every row that it covers.
proc take_box {y0 y1 x0 x1} {
    global first_row_y row_height
    set y [expr {$first_row_y + max(0, ($y0 - $first_row_y + $row_height - 1) / $row_height) * $row_height}]
    for {} {$y < $y1} {incr y $row_height} {
        add_taken $y $x0 $x1
    }
}

set taken {}
set padded_start 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    if {[dict exists $dense_masters [[$inst getMaster] getName]]} {
        set x0 [expr {$x0 - $padding_sites * $site_width}]
        set x1 [expr {$x1 + $padding_sites * $site_width}]
        incr padded_start
    }
    take_box [$box yMin] [$box yMax] $x0 $x1
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take_box [expr {[$box yMin] - $row_height + 1}] [$box yMax] [$box xMin] [$box xMax]
}
puts "spares: $padded_start pin-dense cells of release 1.1 keep a free site on each side"

# Find the free place of a width in sites nearest to a point, over the rows near it. Returns row entry and x.
proc free_place {cx cy width {reach 0}} {
    global rows row_ys taken search_reach dbu site_width
    set best {}
    set best_distance [expr {($reach > 0 ? $reach : $search_reach) * $dbu}]
    set first [lsearch -sorted -integer -bisect $row_ys [expr {int($cy - $best_distance)}]]
    for {set index [expr {max(0, $first)}]} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] row y row_x0 row_x1
        set dy [expr {abs($y - $cy)}]
        if {$y > $cy && $dy >= $best_distance} break
        if {$dy >= $best_distance} continue
        set spans [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
        # walk the gaps between the taken spans of the row
        set gap_start $row_x0
        foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
            lassign $span s0 s1
            set gap_end [expr {min($s0, $row_x1)}]
            if {$gap_end - $gap_start >= $width} {
                # the site-aligned x in the gap nearest to the point
                set x [expr {max($gap_start, min($cx - $width / 2, $gap_end - $width))}]
                set x [expr {$row_x0 + (($x - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
                if {$x + $width > $gap_end} {
                    set x [expr {$x - $site_width}]
                }
                if {$x >= $gap_start && $x + $width <= $gap_end} {
                    set distance [expr {$dy + abs($x + $width / 2 - $cx)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best [list $index $x]
                    }
                }
            }
            set gap_start [expr {max($gap_start, $s1)}]
        }
    }
    return $best
}

# Place one spare at the free place nearest to its cluster's center, with its padding sites kept free.
proc place_spare {name master_name cx cy padded {reach 0}} {
    global block db rows site_width padding_sites
    set master [$db findMaster $master_name]
    set pad [expr {$padded ? $padding_sites * $site_width : 0}]
    set width [expr {[$master getWidth] + 2 * $pad}]
    set place [free_place $cx $cy $width $reach]
    if {$place eq {}} {
        return ""
    }
    lassign $place index x
    lassign [lindex $rows $index] row y
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x + $pad}] $y
    $inst setPlacementStatus FIRM
    add_taken $y $x [expr {$x + $width}]
    dict set ::spare_centers $name [list $cx $cy $padded]
    return $inst
}

# Move a spare to the next free place near its center, leaving its old place taken.
proc place_again {inst} {
    global rows site_width padding_sites spare_centers
    lassign [dict get $spare_centers [$inst getName]] cx cy padded
    set pad [expr {$padded ? $padding_sites * $site_width : 0}]
    set width [expr {[[$inst getMaster] getWidth] + 2 * $pad}]
    set place [free_place $cx $cy $width]
    if {$place eq {}} {
        fail "no other free place for [$inst getName]"
    }
    lassign $place index x
    lassign [lindex $rows $index] row y
    $inst setPlacementStatus PLACED
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x + $pad}] $y
    $inst setPlacementStatus FIRM
    add_taken $y $x [expr {$x + $width}]
}

# Lay the lattice over the core and keep the centers with free rows near them.
set core [$block getCoreArea]
set radius [expr {round($spare_radius * $dbu)}]
set centers {}
set lattice_row 0
for {set cy [expr {[$core yMin] + $radius / 2}]} {$cy < [$core yMax] + $radius / 2} {incr cy $radius} {
    set shift [expr {($lattice_row % 2) * $radius}]
    for {set cx [expr {[$core xMin] + $shift}]} {$cx < [$core xMax] + $radius} {incr cx [expr {2 * $radius}]} {
        lappend centers [list [expr {min($cx, [$core xMax])}] [expr {min($cy, [$core yMax])}]]
    }
    incr lattice_row
}
puts "spares: lattice of [llength $centers] centers, radius $spare_radius um"

# Create each cluster, the widest and padded cells first, and its tie cells and nets.
global_route -start_incremental
set cluster 0
set spares 0
set skipped 0
set kinds {}
set flops {}
foreach center $centers {
    lassign $center cx cy
    set label [format c%02d $cluster]
    set cells {}
    set order {}
    foreach {kind master_name count level} $spare_mix {
        for {set n 0} {$n < $count} {incr n} {
            set master [$db findMaster $master_name]
            set padded [expr {[dict exists $dense_masters $master_name]}]
            lappend order [list $kind $master_name $n $level $padded [$master getWidth]]
        }
    }
    set order [lsort -integer -decreasing -index 4 [lsort -integer -decreasing -index 5 $order]]

    # The first cell decides whether the center has room near it at all.
    foreach entry $order {
        lassign $entry kind master_name n level padded
        set reach [expr {$cells eq {} ? $search_reach / 2 : 0}]
        set inst [place_spare spare_${label}_${kind}_$n $master_name $cx $cy $padded $reach]
        if {$inst eq ""} {
            if {$cells eq {}} break
            fail "cluster $label at ([expr {double($cx) / $dbu}], [expr {double($cy) / $dbu}]) has no room for $kind"
        }
        lappend cells [list $inst $level]
        if {$kind eq "flop"} {
            lappend flops [$inst getName]
        }
        dict incr kinds $kind
    }
    if {$cells eq {}} {
        incr skipped
        continue
    }

    # tie cells and their nets
    foreach {level master_name} $tie_masters {
        set tie [place_spare spare_${label}_[dict get $tie_kinds $level]_0 $master_name $cx $cy 0]
        if {$tie eq ""} {
            fail "cluster $label has no room for its tie cell"
        }
        set net [odb::dbNet_create $block spare_${label}_tie_$level]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        dict set tie_nets $level $net
        dict incr kinds [dict get $tie_kinds $level]
    }
    foreach cell $cells {
        lassign $cell inst level
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [dict get $tie_nets $level]
            }
        }
    }
    incr spares [llength $cells]
    incr cluster
}
puts "spares: $cluster clusters, $spares spares and [expr {2 * $cluster}] tie cells; $skipped centers without rows near them"
foreach {kind count} $kinds {
    puts "spares: $count $kind"
}
puts [format "spares: %.2f%% of the standard cells of release 1.1" [expr {100.0 * $spares / $start_cells}]]

# A spare whose own wiring layers meet the routed wires of release 1.1 (the flop's M2 shapes) takes another place,
# until the legality check finds none.
for {set round 1} {$round <= 20} {incr round} {
    set report $build_dir/5_spares_placement.rpt
    file delete -force $report
    catch {check_placement -verbose -report_file $report}
    set blocked {}
    if {[file exists $report]} {
        set file [open $report]
        set text [read $file]
        close $file
        foreach {all name} [regexp -all -inline {"name": "(spare_[^"]+)"} $text] {
            dict set blocked $name 1
        }
        if {$blocked eq {} && [string match *violations* $text]} {
            fail "the legality check fails on cells of release 1.1: $report"
        }
    }
    if {$blocked eq {}} break
    puts "spares: round $round, [dict size $blocked] spares meet routed wires and move"
    foreach name [dict keys $blocked] {
        place_again [$block findInst $name]
    }
}

# Hold every spare in place and out of every repair.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
}
global_connect
check_placement
check_supplies

# Route the tie nets alone. The other nets keep their wires.
global_route -end_incremental
set route_options {}
source_tool_hook eco
detailed_route -output_drc $build_dir/5_spares_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_options
set violations [detailed_route_num_drvs]
puts "spares: detailed route of the tie nets left $violations violations"
if {$violations > 0} {
    fail "the tie nets leave $violations router violations"
}
write_names $build_dir/spare_flops.txt $flops
save_stage 5_spares
write_def $build_dir/5_spares.def
