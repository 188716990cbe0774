# Metal-only fix on the spare cells

source flow/common.tcl
source flow/rules.tcl
source flow/corners.tcl
source eco/common.tcl

set start_odb $::env(METAL_START)
set edits_file $::env(METAL_EDITS)
set prefix $::env(METAL_PREFIX)

# release 1.2's routed database at the repair corners
define_corners {*}$repair_corners
read_lef $tech_lef
foreach vt $layout_vts {
    read_lef [kit_lef $vt]
}
foreach lef $macro_lefs {
    read_lef $lef
}
foreach corner $repair_corners {
    foreach vt $layout_vts {
        foreach lib [kit_libs $vt $corner] {
            read_liberty -corner $corner $lib
        }
    }
    foreach lib $macro_libs {
        read_liberty -corner $corner $lib
    }
}
read_db $start_odb
puts "read $start_odb"
read_modes_after_tree
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
set trunks [assign_trunk_rule]
set route_options {}
source_tool_hook eco

# timing of the start database on its extracted wires, for comparison
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_metal_start.spef
read_parasitics $build_dir/5_metal_start.spef
set start_summary [timing_summary "start"]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $build_dir/5_metal_start_setup.rpt

# Record every cell, fill included, with its master, place and orientation.
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "[dict size $start] cells in the start database"

# Apply the edits inside the router's incremental session, which follows the edits of its own session only. Spares
# and their tie nets are held against repair, so each hold is lifted for the edit alone.
global_route -start_incremental
set touched {}
set created 0
set count 0
set file [open $edits_file]
set lines [split [read $file] \n]
close $file
foreach line $lines {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    if {![regexp {^(disconnect|connect) (\S+) (\S+)(?: (\S+))?$} $line -> verb inst_name pin net_name]} {
        fail "edit line not understood: $line"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "edit names no cell of the database: $line"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "edit names no pin of [[$inst getMaster] getName]: $line"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$verb eq "disconnect"} {
        if {$old eq "NULL"} {
            fail "edit takes off a pin that has no net: $line"
        }
        dict set touched [$old getName] 1
        set net_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $net_held
    } else {
        if {$net_name eq ""} {
            fail "connect without a net: $line"
        }
        if {$old ne "NULL"} {
            fail "edit connects a pin that is still on net [$old getName]: $line"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {![string match $prefix* $net_name]} {
                fail "edit names a net that the database lacks and that is not new ($prefix*): $line"
            }
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
            incr created
        }
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_held
        dict set touched $net_name 1
    }
    $inst setDoNotTouch $held
    incr count
}
puts "metal fix: $count edits applied, $created nets created, [dict size $touched] nets touched"

# Every touched net loses its wires and guides and is routed again.
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net isSpecial]} {
        fail "edit touches the supply net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    $net clearGuides
}
file delete -force $build_dir/5_metal_congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/5_metal_congestion.rpt -allow_congestion
set unrouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        fail "touched net $name has fewer than two pins"
    }
    if {![llength [$net getGuides]]} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    fail "[llength $unrouted] touched nets have no guides, among them [lrange $unrouted 0 4]"
}
puts "global route of [dict size $touched] touched nets, $destroyed of which lost their wires"

detailed_route -output_drc $build_dir/5_metal_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_options
set violations [detailed_route_num_drvs]
set trunk_off [llength [trunk_wire_off_layers $trunks]]
puts "detailed route of the metal fix: $violations violations, $trunk_off trunk wires off the trunk layers"

# Every cell, fill included, keeps its master, place and orientation, and none is added or removed.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend changed "$name added"
        continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [dict get $start $name]} {
        lappend changed "$name was [dict get $start $name], is $now"
    }
}
if {[llength [$block getInsts]] != [dict size $start]} {
    lappend changed "[expr {[dict size $start] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed]} {
    fail "[llength $changed] cells changed, among them [lrange $changed 0 4]"
}
puts "metal fix totals: 0 cells added, removed, resized or moved; [dict size $touched] nets routed again"

# Every touched net has its wire.
foreach name [dict keys $touched] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        fail "touched net $name has no wire after the detailed route"
    }
}

save_stage 5_metal
write_names $build_dir/5_metal.nets [dict keys $touched]

# timing on the extracted wires, and the worst paths through the patched endpoints
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_metal.spef
read_parasitics $build_dir/5_metal.spef
set summary [timing_summary "metal fix"]
set pins {}
foreach line $lines {
    if {[regexp {^connect (\S+) (\S+) (\S+)$} $line -> inst_name pin net_name] && ![string match spare_* $inst_name]} {
        lappend pins $inst_name/$pin
    }
}
set report [open $build_dir/5_metal.rpt w]
puts $report $start_summary
puts $report $summary
foreach corner $repair_corners {
    foreach delay {max min} {
        with_output_to_variable ends {report_checks -path_delay $delay -corner $corner -to [get_pins $pins] -format end}
        puts "patched endpoints at $corner, $delay:\n$ends"
        puts $report $ends
    }
}
puts $report "cells_added 0"
puts $report "cells_moved 0"
puts $report "nets_rerouted [dict size $touched]"
puts $report "route_violations $violations"
puts $report "trunk_off_layers $trunk_off"
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $build_dir/5_metal_worst_setup.rpt
report_checks -path_delay max -to [get_pins $pins] -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $build_dir/5_metal_setup.rpt
report_checks -path_delay min -to [get_pins $pins] -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $build_dir/5_metal_hold.rpt
