source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] top_valid_tree.tcl]

# SETUP REPAIR
# The stock placement stage repairs only slew and capacitance. The estimator's
# product stages and the configuration fan-out from the strip to the eight
# partitions need setup repair before legalisation. Threshold swaps are left
# out to hold the SLVT share under its limit.
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -repair_tns 100 -skip_vt_swap
report_worst_slack -max -digits 1
