set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# The spine's through wires run straight on M4 and M6 for hundreds of
# microns, with vias only at their ends, and its rows are about 5% full, so
# few cell pins ask for room on M2. These layers keep a smaller reserve for
# the detailed router than the platform's 25%.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
