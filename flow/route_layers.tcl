set_routing_layers -signal Metal2-Metal5

# the band carries every wire east to west, so Metal3 to Metal5 keep most of their tracks, and
# Metal2 leaves room for the cells' pins
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
