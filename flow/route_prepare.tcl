# Global route preparation

# Layers for signals and clocks
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# A designed tree's trunk nets, which reach no register or macro clock pin,
# on the layers that its settings give them
if {[info exists ::env(CLOCK_TRUNK_LAYERS)]} {
    set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
}

# Keep a quarter of M2 to M4 back for the detailed router, which needs
# spare tracks there to reach the cells' pins, and less of M5 to M7, which
# carry long wires with few vias. With a quarter kept on every layer, the
# global route of route8 left M6 edges over capacity in the sequencer band
# that a detailed route fills with no marker.
foreach layer {M2 M3 M4} {
    set_global_routing_layer_adjustment $layer $::env(ROUTE_LAYER_ADJUSTMENT)
}
foreach layer {M5 M6 M7} {
    set_global_routing_layer_adjustment $layer $::env(ROUTE_UPPER_LAYER_ADJUSTMENT)
}

# Clock wires estimated on M5 for the repair that follows global routing
set_wire_rc -clock -layer M5
