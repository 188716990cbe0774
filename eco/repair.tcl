# Timing repair of the patch on its global routes

source flow/common.tcl
source flow/rules.tcl
source flow/corners.tcl
source eco/common.tcl
open_stage_corners 3_groute
read_modes_after_tree
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
apply_padding
set trunks [assign_trunk_rule]
set route_options {}
source_tool_hook eco
source_eco_hook repair

estimate_parasitics -global_routing
set before [timing_summary "patched, global route"]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/4_repair_setup_before.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/4_repair_hold_before.rpt

# Start cells keep their size and place: only the patch's cells and the repair's own buffers change.
set start [start_cells]
# They are held by dont_touch against sizing and locked against the moves that the repairs make for room.
set held 0
set own_holds {}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        if {[$inst isDoNotTouch]} {
            dict set own_holds [$inst getName] 1
        }
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        incr held
    }
}
puts "$held start cells held, [llength $locked] of them locked"
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Setup at the slow corner and hold at both, in both modes, with the hold margin of the release's last repair.
# The SLVT flavor is free, within its share of instances, as in that repair.
unset_dont_use $slvt_dont_use
set hold_margin 10
global_route -start_incremental
repair_design
repair_timing -setup -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again

set share [slvt_share]
if {$share > $slvt_max_share} {
    fail "SLVT cells are [format %.1f [expr {100 * $share}]]% of instances, over [expr {100 * $slvt_max_share}]%"
}

# cells that the repair added or resized
set added {}
set resized {}
set start_resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added $name
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
        if {[dict exists $start $name] && [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
            lappend start_resized $name
        }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && ![dict exists $own_holds [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
if {[llength $start_resized]} {
    fail "the repair resized [llength $start_resized] start cells, among them [lrange $start_resized 0 4]"
}
puts "repair: [llength $added] cells added, [llength $resized] patch cells resized"

# Only cells of the patch and the repair move in the legalization.
set free [concat [added_cells {1_patch}] $added]
legalize_only $free
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $build_dir/4_repair_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
set after [timing_summary "repaired, global route"]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/4_repair_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/4_repair_hold.rpt

# Nets of every cell that the repair added, resized or moved.
set touched {}
foreach name [concat $added $resized] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
write_names $build_dir/4_repair.added $added
write_names $build_dir/4_repair.nets [dict keys $touched]
set report [open $build_dir/4_repair.rpt w]
puts $report $before
puts $report $after
puts $report "cells_added [llength $added]"
puts $report "cells_resized [llength $resized]"
puts $report "slvt_share [format %.4f [slvt_share]]"
close $report
save_stage 4_repair
