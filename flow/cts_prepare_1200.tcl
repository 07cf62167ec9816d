# Clock tree preparation of the 1,200 MHz grade: release 1.0's preparation,
# then the designed tree (the specification's clock tree), which the tree
# builder keeps as it stands

source [file join [file dirname [info script]] cts_prepare.tcl]

# Trunk nets, which reach no register or macro clock pin, are priced and
# routed on the upper layers
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)

source [file join [file dirname [info script]] clock_trunk.tcl]

set ::env(CTS_ARGS) [list -keep_tree]
