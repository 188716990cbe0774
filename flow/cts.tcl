# Clock tree

source flow/common.tcl
source flow/rules.tcl
source flow/corners.tcl
source flow/port_registers.tcl
open_stage_corners 2_place
read_constraints $sdc_func
free_scan_enable
set_dont_use $slvt_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_padding
set cts_options {}
source_tool_hook cts

# Clock wires are estimated as M5, whose resistance is a third of the platform's average.
set_wire_rc -clock -layer M5

# tree of LVT buffers below each clock port
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers -apply_ndr none {*}$cts_options

set block [ord::get_db_block]

# A clock of a few registers can be left without a tree, which sign-off refuses, so its port gets a buffer.
foreach clock_port {core_clk ring_clk} {
    set net [[$block findBTerm $clock_port] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell $root_buffer -net [$net getName] -buffer_name ${clock_port}_root -net_name ${clock_port}_root
        puts "$clock_port had no tree: one root buffer inserted"
    }
}

# Registers on a trunk net would let the router treat it as a leaf net, off the trunk layers, so each such group
# of registers gets a buffer of its own.
set trunk_names {}
foreach net [trunk_nets] {
    dict set trunk_names [$net getName] 1
}
set register_loads {}
foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -of_objects $pin]
    if {$net ne "" && [dict exists $trunk_names [get_full_name $net]]} {
        dict lappend register_loads [get_full_name $net] $pin
    }
}
dict for {net_name pins} $register_loads {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -buffer_name leaf_split -net_name leaf_split
}
puts "[dict size $register_loads] trunk nets had registers, which now hang on buffers of their own"

# Pad each tree's root up to the insertion that the specification asks of the port registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pads {}
foreach clock_name {core_clk ring_clk} {
    set port_pins($clock_name) [port_register_clock_pins $clock_name]
    dict set pads $clock_name [pad_clock_root $clock_name $port_pins($clock_name) {estimate_parasitics -placement}]
}

# trunk nets on their rule, now that every trunk buffer stands
set trunks [assign_trunk_rule]

# Port budgets follow the tree, so the constraints are read again before timing repair.
read_modes_after_tree
set_wire_rc -clock -layer M5
estimate_parasitics -placement
timing_summary "after the tree"

# Repair slews and loads, then setup at the slow corner and hold at both with a margin.
set hold_margin 10
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# reports
set summary [timing_summary "after repair"]
report_clock_latency -clocks core_clk
report_clock_skew -clocks core_clk
report_clock_latency -clocks ring_clk
report_clock_skew -clocks ring_clk
set report [open $build_dir/cts.rpt w]
puts $report $summary
foreach clock_name {core_clk ring_clk} {
    puts $report "${clock_name}_root_pads [dict get $pads $clock_name]"
    puts $report "${clock_name}_port_registers [llength $port_pins($clock_name)]"
    foreach corner $repair_corners {
        puts $report "${clock_name}_port_insertion_$corner [format %.1f [mean_port_latency $clock_name $port_pins($clock_name) $corner]]"
    }
}
puts $report "trunk_nets [llength $trunks]"
puts $report "split_trunk_nets [dict size $register_loads]"
puts $report "slvt_share [format %.4f [slvt_share]]"
close $report
report_design_area

save_stage 3_cts
write_def $build_dir/3_cts.def
