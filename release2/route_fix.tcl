# Last route faults mended on the routed database

source flow/common.tcl
source flow/rules.tcl
source flow/corners.tcl
open_stage_corners 4_2_route
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
apply_padding
set trunks [assign_trunk_rule]
set route_options {}
source_tool_hook route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc distance_to {box other} {
    lassign $box x0 y0 x1 y1
    set dx [expr {max(0, [$other xMin] - $x1, $x0 - [$other xMax])}]
    set dy [expr {max(0, [$other yMin] - $y1, $y0 - [$other yMax])}]
    return [expr {max($dx, $dy)}]
}

# router markers between nets, and the cells near a box
proc marker_boxes {report_file} {
    set boxes {}
    set file [open $report_file]
    set text [read $file]
    close $file
    foreach {all sources x0 y0 x1 y1} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        if {[string match *net:* $sources]} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    return $boxes
}

proc insts_near {box margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set reach [expr {round($margin * $dbu)}]
    set found {}
    foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$other xMax] < $x0 - $reach || [$other xMin] > $x1 + $reach || [$other yMax] < $y0 - $reach || [$other yMin] > $y1 + $reach} continue
        lappend found $inst
    }
    return $found
}

proc clear_wires {insts} {
    set cleared 0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}

# Legalize the given cells alone, the rest held in place.
proc legalize_alone {moved} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

proc route_again {} {
    global_route -start_incremental
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $::build_dir/route_fix_drc.rpt -verbose 1 {*}$::route_options
    return [detailed_route_num_drvs]
}

# Move a clock load whose trunk wire left the trunk layers where leaf buffers stand too close for the via stacks:
# the load pin nearest to the wire moves 2 um away from the wire, and the trunk net and the cell's nets are routed
# again.
set found [trunk_wire_off_layers $trunks]
puts "route fix: [llength $found] trunk wires below the trunk layers"
for {set round 1} {[llength $found] && $round <= 3} {incr round} {
    set moved {}
    foreach item $found {
        lassign $item net box
        lassign $box x0 y0 x1 y1
        puts "route fix: [$net getName] off the trunk layers at [format {%.3f %.3f %.3f %.3f} \
            [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]"
        set nearest ""
        set best 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] getPlacementStatus] ne "PLACED"} continue
            set gap [distance_to $box [$iterm getBBox]]
            if {$nearest eq "" || $gap < $best} {
                set nearest $iterm
                set best $gap
            }
        }
        if {$nearest eq ""} {
            fail "no placed load of [$net getName] to move"
        }
        set inst [$nearest getInst]
        lassign [$inst getLocation] x y
        set pin [$nearest getBBox]
        set direction [expr {([$pin xMin] + [$pin xMax]) / 2 < ($x0 + $x1) / 2 ? -1 : 1}]
        set step [expr {round(2.0 * $round * $dbu)}]
        $inst setLocation [expr {$x + $direction * $step}] $y
        puts "route fix: [$inst getName] moves [expr {$direction * 2.0 * $round}] um, its pin [format %.3f [expr {double($best) / $dbu}]] um from the wire"
        lappend moved $inst
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    legalize_alone $moved
    set cleared [clear_wires $moved]
    set violations [route_again]
    set found [trunk_wire_off_layers $trunks]
    puts "route fix, trunk round $round: [llength $moved] cells moved, $cleared nets again, $violations violations,\
        [llength $found] trunk wires below the trunk layers"
}
if {[llength $found]} {
    fail "[llength $found] trunk wires stay below the trunk layers"
}

# Router markers between nets: cells at the marker move by one site and every net within a micron is routed again,
# as the route stage does, for up to three more rounds.
set violations [route_again]
for {set round 1} {$violations && $round <= 3} {incr round} {
    set boxes [marker_boxes $build_dir/route_fix_drc.rpt]
    if {![llength $boxes]} break
    set moved 0
    set cleared 0
    foreach box $boxes {
        puts "route fix: marker at [join $box { }]"
        foreach inst [insts_near $box 0.0] {
            if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
            lassign [$inst getLocation] x y
            set site [[[$inst getMaster] getSite] getWidth]
            foreach step [list $site [expr {-$site}]] {
                $inst setLocation [expr {$x + $step}] $y
                if {![catch {check_placement}]} {
                    incr moved
                    break
                }
                $inst setLocation $x $y
            }
        }
        incr cleared [clear_wires [insts_near $box 1.0]]
    }
    set violations [route_again]
    puts "route fix, marker round $round: $moved cells moved, $cleared nets again, $violations violations left"
}
set trunk_off [llength [trunk_wire_off_layers $trunks]]
puts "route fix: $violations violations and $trunk_off trunk wires below the trunk layers left"
if {$violations || $trunk_off} {
    fail "the route keeps $violations violations and $trunk_off trunk wires below the trunk layers"
}
check_placement
save_stage 4_3_route_fix
write_def $build_dir/4_3_route_fix.def
