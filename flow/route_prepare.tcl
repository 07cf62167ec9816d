# Global route preparation

# Layers for signals and clocks
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep a quarter of each layer back for the detailed router. The global
# router's own count of what detailed routing can fill rose above 100% under
# the bank channels when less was kept back.
foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer $::env(ROUTE_LAYER_ADJUSTMENT)
}

# Clock wires estimated on M5 for the repair that follows global routing
set_wire_rc -clock -layer M5
