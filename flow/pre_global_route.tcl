# Metal2 carries most pin access and Metal3 the short horizontal hops, so
# leaving them room shortens detailed routing. With 0.65 and 0.5 the first
# route needed 25 extra rounds to clear the list macros' strip and the
# register file, and the reroute after timing repair kept one overflow.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
