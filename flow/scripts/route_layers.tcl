# the global router keeps some of each layer for the detailed router, most
# on metal2, which holds the cells' pins; the east ends of the pin channels
# of stack S overflowed with 0.65 on metal2 and 0.5 on metal3, and still
# with 0.35 and 0.3 (run 010)
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
