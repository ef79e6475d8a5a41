# PORT BUDGETS ON THE TREE
# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again here and the
# stage's own repair is skipped in favour of this one.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SETUP AND HOLD REPAIR
# POST_CTS_REPAIR = setup leaves hold to the repair after global routing.
# Placement wires put the top's partition pins about 20 ps early against
# the port budgets' reference register, so hold repaired here is repaired
# again there on other figures.
if {[info exists ::env(POST_CTS_REPAIR)] && $::env(POST_CTS_REPAIR) eq "setup"} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
