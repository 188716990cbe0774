# Detailed placement and timing repair

source flow/common.tcl
source flow/rules.tcl
open_stage 2_2_stitch
read_constraints $sdc_func
set_dont_use $slvt_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_padding

# Put a buffer at every port that switches, the test inputs under case analysis included, and keep it through repair.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port [list $scan_enable_port test_mode] {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${port}_buffer -net_name ${port}_buffered
}
set_dont_touch [port_buffers]

# slew, load and fan-out, the scan enable tree included
set repair_design_options {}
source_tool_hook detail_place
estimate_parasitics -placement
repair_design {*}$repair_design_options
detailed_placement
check_placement

# Repair setup in LVT and RVT first. Where paths still miss, SLVT may serve, and is then given back where slack allows.
estimate_parasitics -placement
repair_timing -setup
if {[sta::worst_slack -max] < 0} {
    unset_dont_use $slvt_dont_use
    repair_timing -setup
    repair_timing -recover_power 100
}
detailed_placement
check_placement
estimate_parasitics -placement

# The SLVT share of instances stays within its limit.
set share [slvt_share]
puts "SLVT cells: [format %.1f [expr {100 * $share}]]% of instances"
if {$share > $slvt_max_share} {
    fail "SLVT cells are [format %.1f [expr {100 * $share}]]% of instances, over [expr {100 * $slvt_max_share}]%"
}

# Hold the placement to the floorplan's rules.
check_port_buffers
check_endpoints
check_macros
check_supplies

# timing at the slow corner, before the clock tree
puts "worst slack [format %.1f [sta::worst_slack -max]] ps, total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $build_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 > $build_dir/place_endpoints.rpt
report_design_area
report_cell_usage -verbose > $build_dir/place_cells.rpt

save_stage 2_3_detail
save_stage 2_place
write_def $build_dir/2_place.def
write_verilog $build_dir/2_place.v
