# Detailed route of the touched nets

source flow/common.tcl
source flow/rules.tcl
source flow/corners.tcl
source eco/common.tcl
open_stage_corners 4_repair
read_modes_after_tree
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
apply_padding
set trunks [assign_trunk_rule]
set route_options {}
source_tool_hook eco

# Every net whose pins changed or moved in the ECO is routed anew. The global route stages took the wires of most;
# those that the repair touched lose theirs here.
set rerouted {}
set destroyed 0
foreach name [touched_nets {1_patch 2_place 4_repair}] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted $name 1
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set rerouted [$net getName] 1
    incr unwired
}
puts "[dict size $rerouted] nets to route: $destroyed lose their wires here, $unwired had none"

# The router can stop on a pin without access (DRT-1231) on nets that the ECO did not touch. Those nets lose their
# wires too, and the route runs again.
proc route_once {} {
    if {[catch {detailed_route -output_drc $::build_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$::route_options} message]} {
        return $message
    }
    return ""
}
set failure [route_once]
for {set round 1} {$failure ne "" && $round <= 2} {incr round} {
    if {![string match *DRT-1231* $failure]} {
        fail "detailed route stopped: $failure"
    }
    set cleared 0
    foreach {all name} [regexp -all -inline {net ([^ ,;]+)} $failure] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set rerouted $name 1
            incr cleared
        }
    }
    puts "detailed route, round $round: DRT-1231, $cleared more nets lose their wires"
    set failure [route_once]
}
if {$failure ne ""} {
    fail "detailed route stopped: $failure"
}
set violations [detailed_route_num_drvs]
set trunk_off [separate_trunk_pins [trunk_nets] $route_options]
set violations [detailed_route_num_drvs]
puts "detailed route of the ECO: $violations violations and $trunk_off trunk wires below the trunk layers left"
check_placement

# The ECO against the release's cells: added, removed, resized and moved. Fillers come back in the final step.
set start [start_cells]
set found {}
set added 0
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set found $name 1
    if {![dict exists $start $name]} {
        incr added
        continue
    }
    lassign [dict get $start $name] master x y
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
    if {[list $x $y] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set removed [llength [lmap name [dict keys $start] { expr {[dict exists $found $name] ? [continue] : $name} }]]
write_names $build_dir/5_route.resized $resized
puts "ECO totals: $added cells added, $removed removed, [llength $resized] resized, [llength $moved] moved, [dict size $rerouted] nets routed again"
if {[llength $moved]} {
    fail "[llength $moved] start cells moved, among them [lrange $moved 0 4]"
}

# Write the database and DEF before extraction, which drops the router's patches.
save_stage 5_route
write_def $build_dir/5_route.def
write_names $build_dir/5_route.nets [dict keys $rerouted]

# timing on the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_parasitics $build_dir/5_route.spef
set after [timing_summary "routed"]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $build_dir/5_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $build_dir/5_route_hold.rpt
set report [open $build_dir/5_route.rpt w]
puts $report $after
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_resized [llength $resized]"
puts $report "cells_moved [llength $moved]"
puts $report "nets_rerouted [dict size $rerouted]"
puts $report "route_violations $violations"
puts $report "trunk_off_layers $trunk_off"
close $report
