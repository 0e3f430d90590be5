# Signals stay on Metal2 to Metal5, leaving TopMetal1 to the grid and TopMetal2 to the chip. Metal2 carries most pin
# access, so the router reserves more of it.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
