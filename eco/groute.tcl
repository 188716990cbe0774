# Incremental global route of the patch

source flow/common.tcl
source flow/rules.tcl
source eco/common.tcl
source flow/corners.tcl
open_stage_corners 2_place
read_constraints_after_tree $sdc_func
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
apply_padding
set trunks [assign_trunk_rule]
set route_options {}
source_tool_hook eco

# Every net whose pins changed or moved loses its wires and guides. The router follows the edits of its own session
# only, so each such net is taken off a pin and put back once the incremental session is open.
set nets {}
set destroyed 0
foreach name [touched_nets {1_patch 2_place}] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend nets $net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    $net clearGuides
}
puts "[llength $nets] touched nets, $destroyed of them lose their wires"
global_route -start_incremental
foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}
file delete -force $build_dir/3_groute_congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/3_groute_congestion.rpt -allow_congestion

# Every touched net with two pins or more has guides now.
set unrouted {}
foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    fail "[llength $unrouted] touched nets have no guides, among them [lrange $unrouted 0 4]"
}
set overflow 0
if {[file exists $build_dir/3_groute_congestion.rpt]} {
    set file [open $build_dir/3_groute_congestion.rpt]
    set overflow [llength [lsearch -all -regexp [split [read $file] \n] {\S}]]
    close $file
}
puts "global route of [llength $nets] touched nets: $overflow lines of congestion"
save_stage 3_groute
