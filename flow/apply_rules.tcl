# Manufacturability rules

source flow/common.tcl
source flow/rules.tcl
open_stage 1_6_power

# reserved tracks, padding and the trunk rule
set blocked [block_reserved_tracks]
set padded [apply_padding]
create_trunk_rule

# The supply wires must leave the reserved tracks free.
check_supply_tracks

# Record what the rules hold.
set report [open $build_dir/rules.rpt w]
foreach layer_name $reserved_layers {
    lassign [track_pattern $layer_name] origin count step
    puts $report "reserved $layer_name first [expr {$origin + $reserved_phase * $step}] step [expr {$reserved_period * $step}] count [llength [reserved_tracks $layer_name]]"
}
puts $report "padded_masters [llength $padded]"
puts $report "padding_sites $padding_sites"
puts $report "trunk_rule $trunk_rule [join $trunk_layers ,] spacing x$trunk_spacing_factor"
close $report

save_stage 1_7_rules
