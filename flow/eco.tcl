# Timing ECO on the routed database

# ECO_SPEF_DIR may name a folder of SS.spef and FF.spef from sign-off, which then stand in for the flow's own
# extraction.

source flow/common.tcl
source flow/rules.tcl
source flow/corners.tcl
set source_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "4_2_route"}]
open_stage_corners $source_stage
read_modes_after_tree
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
apply_padding
set trunks [assign_trunk_rule]
set route_options {}
source_tool_hook eco

# parasitics of the routed wires
if {[info exists ::env(ECO_SPEF_DIR)]} {
    foreach corner $repair_corners {
        foreach scene [corner_scenes $corner] {
            read_spef -corner $scene $::env(ECO_SPEF_DIR)/$corner.spef
        }
    }
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco_in.spef
    read_parasitics $build_dir/eco_in.spef
}
set before [timing_summary "routed"]

# Record every cell's master and place, to find what the repairs change.
set block [ord::get_db_block]
set before_cells {}
set before_nets {}
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict lappend before_nets [$inst getName] [[$iterm getNet] getName]
        }
    }
}

# Run one repair and count the cells that it adds or resizes, for the report.
set step_masters {}
dict for {name cell} $before_cells {
    dict set step_masters $name [lindex $cell 0]
}
set step_changes {}
proc repair_step {step command} {
    uplevel #0 $command
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $::step_masters $name] || [dict get $::step_masters $name] ne $master} {
            dict set ::step_masters $name $master
            incr count
        }
    }
    dict set ::step_changes $step $count
    puts "$step repair: $count cells new or resized"
}

# The SLVT flavor is free in this last repair, within its share of instances.
unset_dont_use $slvt_dont_use
set hold_margin 10
global_route -start_incremental
repair_step design repair_design
repair_step setup {repair_timing -setup}
repair_step hold [list repair_timing -hold -hold_margin $hold_margin]
set share [slvt_share]
if {$share > $slvt_max_share} {
    fail "SLVT cells are [format %.1f [expr {100 * $share}]]% of instances, over [expr {100 * $slvt_max_share}]%"
}

# Only new and resized cells move: the others are locked around the legalization.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
puts "[dict size $changed] cells are new or resized"

# Nets whose pins are new, resized, moved or removed lose their wires and are routed again.
set rerouted 0
dict for {name nets} $before_nets {
    if {[$block findInst $name] ne "NULL"} continue
    foreach net_name $nets {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {[dict exists $changed $name] || [lrange [dict get $before_cells $name] 1 2] ne [$inst getLocation]}]
    if {!$moved} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "$rerouted nets lose their wires"
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt -allow_congestion
detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_options
set trunk_off [separate_trunk_pins [trunk_nets] $route_options]
set violations [detailed_route_num_drvs]
puts "detailed route after the ECO: $violations violations and $trunk_off trunk wires below the trunk layers left"

# Write the database and DEF before extraction, which drops the router's patches.
save_stage 5_eco
write_def $build_dir/5_eco.def

# timing on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_out.spef
read_parasitics $build_dir/eco_out.spef
set after [timing_summary "after the ECO"]
set report [open $build_dir/eco.rpt w]
puts $report $before
puts $report $after
puts $report "changed_cells [dict size $changed]"
dict for {step count} $step_changes {
    puts $report "changed_cells_$step $count"
}
puts $report "rerouted_nets $rerouted"
puts $report "route_violations $violations"
puts $report "trunk_off_layers $trunk_off"
puts $report "slvt_share [format %.4f [slvt_share]]"
close $report
