# Global routing layers

# clock nets on the two upper layers, whose resistance the trunk needs
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Reserve most of Metal2 for pin access and part of Metal3 for the vias
# above it. Crowded Metal2 is what slows the detailed router most here.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
