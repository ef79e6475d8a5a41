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
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
