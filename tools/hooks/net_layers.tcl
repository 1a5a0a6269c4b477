# Layer range for a set of nets, in the router's own command

proc route_nets_on_layers {nets bottom top} {
    set_net_routing -layers $bottom-$top [get_nets $nets]
}
