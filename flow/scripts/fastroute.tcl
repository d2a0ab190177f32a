# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Derate Metal2 and Metal3 most, because crowded low layers slow the detailed router. Metal3 keeps more of its
# tracks than Metal2, because with Metal1 to Metal4 blocked over the SRAMs it carries the bank channels' horizontal
# wires out to the west and east columns.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
