# Spare cells of release 2.0

source flow/common.tcl
source flow/rules.tcl
open_stage 1_6_power

# Each cluster: kind, master, count and the level that the inputs are tied to. NAND, AND and AOI inputs go low and
# NOR, OR and OAI inputs high, so that the stack of series transistors is off and leaks least. Release 1.2's mix
# had two NAND2, two NOR2 and two inverters; the fix of release 1.3 needed 14, 7 and 7 and found NAND2 scarcest.
set spare_mix {
    nand2 NAND2x1_ASAP7_75t_R 4 low
    nor2  NOR2x1_ASAP7_75t_R  3 high
    inv   INVx1_ASAP7_75t_R   3 low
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

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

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

# Rows, and the sites that taps and blockages already take.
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
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    take_box [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take_box [expr {[$box yMin] - $row_height + 1}] [$box yMax] [$box xMin] [$box xMax]
}

# Find the free place of a width in sites nearest to a point, over the rows near it. Returns row entry and x.
proc free_place {cx cy width reach} {
    global rows row_ys taken dbu site_width
    set best {}
    set best_distance [expr {$reach * $dbu}]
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

# Place one spare at the free place nearest to its cluster's center. A pin-dense spare gets a one-site hard
# blockage on each side, since the placer pads only the cells that it moves.
proc place_spare {name master_name cx cy padded reach} {
    global block db rows site_width padding_sites row_height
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
    dict set ::spare_places $name [list $cx $cy $padded $reach]
    if {$pad} {
        odb::dbBlockage_create $block $x $y [expr {$x + $pad}] [expr {$y + $row_height}]
        set x1 [expr {$x + $width}]
        odb::dbBlockage_create $block [expr {$x1 - $pad}] $y $x1 [expr {$y + $row_height}]
    }
    return $inst
}

# Lay a staggered lattice over the core: every other row shifted by half a pitch, so that the diamonds of Manhattan
# radius spare_radius around the centers tile the plane.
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

# Create each cluster, the padded and widest cells first, then its tie cells and nets. A center whose first cell
# finds no room within half the radius lies over a macro, and its neighbors cover the rows around it.
set dense_masters {}
foreach name [pin_dense_masters] {
    dict set dense_masters $name 1
}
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
    foreach entry $order {
        lassign $entry kind master_name n level padded
        set reach [expr {$cells eq {} ? $spare_radius / 2.0 : $spare_radius}]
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

    # tie cells and their nets, which repair leaves alone
    foreach {level master_name} $tie_masters {
        set tie [place_spare spare_${label}_[dict get $tie_kinds $level]_0 $master_name $cx $cy 0 $spare_radius]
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

# A spare whose own layers meet the supply straps (the flop's M2 and M3 shapes) takes the next free place, until
# the legality check names none. Its blockages move with it. The other cells are not placed yet, so the check's
# findings on them are left to the placement stages.
proc place_again {inst} {
    global block rows site_width padding_sites spare_places row_height
    lassign [dict get $spare_places [$inst getName]] cx cy padded reach
    set pad [expr {$padded ? $padding_sites * $site_width : 0}]
    set width [expr {[[$inst getMaster] getWidth] + 2 * $pad}]
    lassign [$inst getOrigin] old_x old_y
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] == $old_y && ([$box xMax] == $old_x || [$box xMin] == $old_x + [[$inst getMaster] getWidth])} {
            odb::dbBlockage_destroy $blockage
        }
    }
    set place [free_place $cx $cy $width $reach]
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
    if {$pad} {
        odb::dbBlockage_create $block $x $y [expr {$x + $pad}] [expr {$y + $row_height}]
        set x1 [expr {$x + $width}]
        odb::dbBlockage_create $block [expr {$x1 - $pad}] $y $x1 [expr {$y + $row_height}]
    }
}
for {set round 1} {$round <= 20} {incr round} {
    set report $build_dir/1_6_spares_placement.rpt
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
    }
    if {$blocked eq {}} break
    puts "spares: round $round, [dict size $blocked] spares meet the supply straps and move"
    foreach name [dict keys $blocked] {
        place_again [$block findInst $name]
    }
}
if {$blocked ne {}} {
    fail "[dict size $blocked] spares still meet the supply straps"
}

# Every row site must lie within reach of a cluster's middle.
set sums {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(c[0-9]+)_} [$inst getName]]} {
        lassign [$inst getOrigin] x y
        set label [regsub {^spare_(c[0-9]+)_.*$} [$inst getName] {\1}]
        dict lappend sums $label [list $x $y]
    }
}
set middles {}
dict for {label places} $sums {
    set sx 0
    set sy 0
    foreach place $places {
        incr sx [lindex $place 0]
        incr sy [lindex $place 1]
    }
    lappend middles [expr {$sx / [llength $places]}] [expr {$sy / [llength $places]}]
}
set reach_dbu [expr {round($spare_reach * $dbu)}]
set step [expr {round(2.0 * $dbu)}]
set far 0
foreach entry $rows {
    lassign $entry row y row_x0 row_x1
    for {set x $row_x0} {$x <= $row_x1} {incr x $step} {
        set near 0
        foreach {sx sy} $middles {
            if {abs($sx - $x) + abs($sy - $y) <= $reach_dbu} {
                set near 1
                break
            }
        }
        if {!$near} {
            incr far
        }
    }
}
if {$far} {
    fail "$far row sites lie farther than $spare_reach um from every cluster"
}
puts "spares: every row site lies within $spare_reach um of a cluster"

# Hold every spare and tie net in place and out of every repair.
foreach inst [$block getInsts] {
    if {[string match $spare_pattern [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match $spare_pattern [$net getName]]} {
        $net setDoNotTouch 1
    }
}
global_connect
check_supplies -floorplanning
set names_file [open $build_dir/spare_flops.txt w]
puts $names_file [join $flops \n]
close $names_file
save_stage 1_6_spares
