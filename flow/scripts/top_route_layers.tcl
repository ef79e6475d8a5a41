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

# CLOCK BALANCE ON THE EXTRACTED WIRES
# The ECO stage on the routed top reads this file too. There the chain at
# the tap of the top's tree is balanced again, on the extracted parasitics,
# ahead of the stage's first repair, so that the stage legalizes and routes
# the chain's new buffers with the repair's own. The estimates after the
# tree and after global routing put the top's registers 4 to 20 ps later
# than their extracted arrival (runs 32 to 34).
if {[info exists ::env(ECO_ODB)] && [info commands eco_repair_timing] eq ""} {
  source [file join [file dirname [info script]] top_clock_balance.tcl]
  rename repair_timing eco_repair_timing
  proc repair_timing {args} {
    if {![info exists ::balance_extracted]} {
      set ::balance_extracted 1
      balance_clock -extracted
    }
    eco_repair_timing {*}$args
  }
}
