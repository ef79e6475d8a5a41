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
if {[info exists ::env(ECO_ODB)] && ![info exists ::env(TOP_CLOSURE)]
    && [info commands eco_repair_timing] eq ""} {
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

# CLOSURE ROUND
# The last ECO round on the routed top runs at one corner, on wires
# extracted as sign-off extracts them, and reads the constraints again once
# these are annotated. The port budgets count from the register whose clock
# arrival is nearest the mean (the helper's at_mean_arrival). The ECO script
# reads the constraints before the wires, and with two corners loaded takes
# the register nearest the mean at both, whereas sign-off picks it at each
# corner on its extraction. On run 41's layout that put the reference 4 to
# 6 ps later than sign-off's at the fast corner, so the tone inputs'
# hold read -0.03 ps in the ECO stage and -7.3 ps at sign-off. Read this
# way, the router's timing gave -7.5 ps on sign-off's extraction.
if {[info exists ::env(ECO_ODB)] && [info exists ::env(TOP_CLOSURE)] && ![info exists ::closure_constraints]} {
  set ::closure_constraints 1
  read_sdc $::env(SDC_FILE)
  if {[info exists ::env(ECO_EXTRA_SDC)]} {
    foreach sdc $::env(ECO_EXTRA_SDC) {
      read_sdc $sdc
    }
  }
  set_propagated_clock [all_clocks]
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
}
