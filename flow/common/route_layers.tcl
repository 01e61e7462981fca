# Global routing layers

# Keep clock nets on M5 and M6, whose resistance is a third of the lower
# layers', as the tree's wire estimates assume.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(HHT_CLOCK_LAYERS)
