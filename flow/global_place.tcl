# Global placement

source flow/common.tcl
source flow/rules.tcl
open_stage 1_8_scan
read_constraints $sdc_func
set_dont_use $slvt_dont_use

# Hold the floorplan to its rules before any cell moves.
check_endpoints
check_macros
check_supplies -floorplanning

# signal layers and padding
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_padding

# Timing- and routability-driven placement, with the ports that the pin stage fixed taking part. Routes crowd around
# clusters of wide AND-OR gates, and the routability aim spreads those.
set place_options {}
source_tool_hook global_place
global_placement -timing_driven -routability_driven -density $place_density {*}$place_options

# The placement may add and resize cells, so the constraints are checked again.
check_endpoints
estimate_parasitics -placement
puts "worst slack [format %.1f [sta::worst_slack -max]] ps, total negative slack [format %.1f [sta::total_negative_slack -max]] ps"

save_stage 2_1_global
