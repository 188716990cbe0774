# Router settings of the layout tool

# Trunk nets reach the clock gates' pins, which the router counts as register pins, so their layers are set by net.
foreach net $trunks {
    set_net_routing -layers [join $trunk_layers -] [$net getName]
}
puts "[llength $trunks] trunk nets routed on [join $trunk_layers {, }]"
