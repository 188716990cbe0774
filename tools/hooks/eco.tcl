# Router settings of the layout tool

# Trunk nets reach the clock gates' pins, which the router counts as register pins, so their layers are set by net.
foreach net $trunks {
    set_net_routing -layers [join $trunk_layers -] [$net getName]
}
puts "[llength $trunks] trunk nets routed on [join $trunk_layers {, }]"

# The router's exact solver can start anew without end on a last marker, so the ECO's route stops after ten minutes.
lappend route_options -droute_time_limit 600
