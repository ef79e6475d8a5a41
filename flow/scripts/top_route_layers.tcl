# CLOCK LAYERS
# Clock nets that reach no register or partition pin, which are the trunk
# and the branches of its tree, take the top two routing layers. M7 runs
# north to south in this kit, so the east-west runs along the strip are on
# M6.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

# REPAIR SETTINGS
# ROUTE_REPAIR_TCL names the settings of the repair that follows global
# routing.
if {[info exists ::env(ROUTE_REPAIR_TCL)]} {
  source $::env(ROUTE_REPAIR_TCL)
}
