source [file join [file dirname [info script]] top_clock_trunk.tcl]
source [file join [file dirname [info script]] top_clock_balance.tcl]
balance_clock -placement
source [file join [file dirname [info script]] top_scan_order.tcl]
source [file join [file dirname [info script]] post_cts_repair.tcl]
