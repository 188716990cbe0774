# Worst setup paths of a global route

source flow/common.tcl
source flow/rules.tcl
source flow/corners.tcl
open_stage_corners 4_1_groute
read_modes_after_tree
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
global_route -start_incremental
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# the five worst endpoints at SS, each with its start
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -scene SS] {
    lappend paths [list [get_property $path slack] [get_property [get_property $path startpoint] full_name] \
        [get_property [get_property $path endpoint] full_name]]
}
set report [open $build_dir/worst_paths.txt w]
foreach path [lrange [lsort -real -index 0 $paths] 0 4] {
    lassign $path slack start end
    puts $report [format "%8.1f ps  %s -> %s" $slack $start $end]
}
close $report
puts "worst paths written to $build_dir/worst_paths.txt"
