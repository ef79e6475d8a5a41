source [file join [file dirname [info script]] port_buffers.tcl]

# SETUP REPAIR
# The stock placement stage repairs only slew and capacitance. The tap
# products and the lane sums run from the south pins up to the lanes over
# long wires, so their setup is repaired here, ahead of legalisation.
# Threshold swaps are left out: with them the repair took SLVT to 32% of the
# cells, past the limit of 28%.
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -repair_tns 100 -skip_vt_swap
report_worst_slack -max -digits 1
