# First global route

source flow/common.tcl
source flow/rules.tcl
source flow/corners.tcl
open_stage_corners 3_cts
read_modes_after_tree
set_dont_use $slvt_dont_use
apply_padding
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
set block [ord::get_db_block]

# Whether a net belongs to one of the classes below.
proc in_class {net class} {
    switch $class {
        ports {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        clocks {
            return [expr {[$net getSigType] eq "CLOCK"}]
        }
        macro - macro_inputs - south_read {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![[$inst getMaster] isBlock]} continue
                set read [string match rd_out* [[$iterm getMTerm] getName]]
                if {$class eq "macro" || ($class eq "macro_inputs" && !$read)} {
                    return 1
                }
                if {$class eq "south_read" && $read && [regexp {u_way([0-9]+)_bank} [$inst getName] -> way] && $way in $::south_ways} {
                    return 1
                }
            }
            return 0
        }
    }
    fail "net class $class is not one of macro, macro_inputs, south_read, ports, clocks"
}

# CONGESTION_ONLY or CONGESTION_WITHOUT names a class of nets to route alone or to leave out, to find whose routes
# overflow: macro (every net of a macro pin), macro_inputs (those but the read data), south_read (read data of the
# south metadata ways), ports or clocks.
set selection ""
foreach {variable keep} {CONGESTION_ONLY 1 CONGESTION_WITHOUT 0} {
    if {[info exists ::env($variable)]} {
        set class $::env($variable)
        set chosen {}
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            if {[in_class $net $class] == $keep} {
                lappend chosen [$net getName]
            }
        }
        set_nets_to_route $chosen
        set selection "[expr {$keep ? "only" : "without"}] $class"
        puts "[llength $chosen] nets to route, $selection"
    }
}

# CONGESTION_OPEN_RESERVED=1 removes the reserved tracks' blockages, for a comparison only.
if {[info exists ::env(CONGESTION_OPEN_RESERVED)] && $::env(CONGESTION_OPEN_RESERVED)} {
    set selection "reserved tracks open"
    set removed 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] in $reserved_layers} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    puts "$removed reserved track blockages removed"
}

set trunks [assign_trunk_rule]
set route_options {}
set first_route_options {}
source_tool_hook route

# The router reports its first routes, before its own rip-up, only as a total. This route ends after the rip-up
# pass, without the extra rounds that route.tcl allows, so its gcells show where the first routes crowded.
global_route -congestion_iterations 0 -allow_congestion -verbose
estimate_parasitics -global_routing
timing_summary "first global route, [expr {$selection eq "" ? "all nets" : $selection}]"

# Write the capacity and usage of each gcell, layer by layer, where the router keeps them, for the whole design
# alone. Usage counts the blocked tracks too.
if {$selection eq ""} {
    write_def $build_dir/first_route.def
    set grid [$block getGCellGrid]
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    set tech [ord::get_db_tech]
    lassign [lmap name [split $signal_layers -] { [$tech findLayer $name] getRoutingLevel }] lowest highest
    set file [open $build_dir/first_route_gcells.txt w]
    foreach layer [$tech getLayers] {
        if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} continue
        for {set x 0} {$x < $columns} {incr x} {
            for {set y 0} {$y < $rows} {incr y} {
                puts $file "[$layer getName] $x $y [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]"
            }
        }
    }
    close $file
    puts "gcells of $columns x $rows written"
}
