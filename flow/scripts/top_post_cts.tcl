source [file join [file dirname [info script]] top_clock_trunk.tcl]
source [file join [file dirname [info script]] top_clock_balance.tcl]
source [file join [file dirname [info script]] post_cts_repair.tcl]
