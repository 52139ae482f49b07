# Metal2 carries most pin access and Metal3 the short horizontal hops, so
# leaving them room shortens detailed routing. With 0.65 and 0.5 the first
# route needed 25 extra rounds to clear the list macros' strip and the
# register file, and the reroute after timing repair kept one overflow.
# With the register file whole in the centre band, its gated clock nets and
# read multiplexers kept 46 horizontal edges one track over with 0.4 on
# Metal3 after 50 rounds (run 9), so Metal3 keeps more of its tracks.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
