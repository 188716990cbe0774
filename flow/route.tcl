# Global and detailed routing

# ROUTE_STEP=global routes the clock tree stage globally, repairs timing on the routes and saves 4_1_groute.
# ROUTE_STEP=detail routes that in detail and saves 4_2_route; it refuses a global route that overflows.

source flow/common.tcl
source flow/rules.tcl
source flow/corners.tcl
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
if {$step ni {global detail}} {
    fail "ROUTE_STEP is $step, not global or detail"
}
open_stage_corners [expr {$step eq "global" ? "3_cts" : "4_1_groute"}]
read_modes_after_tree
set_dont_use $slvt_dont_use
apply_padding

# Signals use M2 to M7 beside the reserved tracks' blockages, and M8 and M9 carry power alone. Clock nets that reach
# no register or macro pin stay on M6 and M7; the tool's settings hold the trunk nets there too, since the clock
# gates' pins count as register pins.
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
set trunks [assign_trunk_rule]
set route_options {}
set first_route_options {}
source_tool_hook route

if {$step eq "global"} {
    # Global route with a congestion report, which the router writes only where gcells overflow.
    file delete -force $build_dir/congestion.rpt $build_dir/congestion_repaired.rpt
    global_route -congestion_report_file $build_dir/congestion.rpt -allow_congestion -verbose
    estimate_parasitics -global_routing
    set before [timing_summary "global route"]

    # Repair setup and hold on the global routes, then route what moved.
    set hold_margin 10
    global_route -start_incremental
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $build_dir/congestion_repaired.rpt -allow_congestion
    estimate_parasitics -global_routing
    set after [timing_summary "global route, repaired"]

    set report [open $build_dir/groute.rpt w]
    puts $report $before
    puts $report $after
    puts $report "trunk_nets [llength $trunks]"
    puts $report "slvt_share [format %.4f [slvt_share]]"
    close $report
    report_design_area
    save_stage 4_1_groute
    exit 0
}

# A gcell over its capacity is an entry of the congestion report.
set overflow 0
set congestion $build_dir/congestion_repaired.rpt
if {[file exists $congestion]} {
    set file [open $congestion]
    set overflow [llength [lsearch -all -regexp [split [read $file] \n] {\S}]]
    close $file
}
if {$overflow} {
    fail "the global routes overflow ($overflow lines in [file tail $congestion]), so they are not routed in detail"
}

detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1 {*}$route_options {*}$first_route_options
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations left"

# Markers between nets that a second try leaves are pin access knots at a cell: such a cell moves by one site, where
# that is legal, and every net within a micron of the marker is routed again. Markers between fixed shapes stay.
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

for {set round 1} {$violations && $round <= 3} {incr round} {
    set boxes [marker_boxes $build_dir/route_drc.rpt]
    if {![llength $boxes]} break
    set moved 0
    set cleared 0
    foreach box $boxes {
        if {$round > 1} {
            foreach inst [insts_near $box 0.0] {
                if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
                lassign [$inst getLocation] x y
                set site [[[$inst getMaster] getSite] getWidth]
                foreach step [list [expr {-$site}] $site] {
                    $inst setLocation [expr {$x + $step}] $y
                    if {![catch {check_placement}]} {
                        incr moved
                        break
                    }
                    $inst setLocation $x $y
                }
            }
        }
        incr cleared [clear_wires [insts_near $box 1.0]]
    }
    global_route -start_incremental
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1 {*}$route_options
    set violations [detailed_route_num_drvs]
    puts "detailed route, round $round: $moved cells moved, $cleared nets again, $violations violations left"
}

# Trunk pins that the router joined below the trunk layers move apart.
set trunk_off [separate_trunk_pins $trunks $route_options]
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations and $trunk_off trunk wires below the trunk layers left"
check_placement

# Write the database and DEF before any extraction, which drops the router's patches.
save_stage 4_2_route
write_def $build_dir/4_2_route.def
set report [open $build_dir/route.rpt w]
puts $report "route_violations $violations"
puts $report "trunk_off_layers $trunk_off"
close $report
