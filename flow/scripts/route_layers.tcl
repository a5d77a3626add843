# metal2 holds the cells' pins and is the slowest layer for the detailed
# router, so the global router leaves most of it free; the placer keeps the
# flat 0.3 of the floorplan
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
