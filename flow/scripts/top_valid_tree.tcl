source [file join [file dirname [info script]] buffer_tree.tcl]
set block [ord::get_db_block]

# FFT VALID TREE
# fft_valid enters at the middle of the south edge and must reach the
# in_valid pin of every partition, up to half the block away, within the
# partitions' input budget. Repair alone strings buffers towards the end
# partitions. A balanced tree from the middle of the strip, on M6 and M7,
# gives every partition the same short delay.
tree_setup $::env(BROADCAST_BUFFER)
set port_net [[$block findBTerm fft_valid] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set valid_net [[$port_buffer findITerm Y] getNet]

set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_pins [$inst findITerm in_valid]
  }
}
set partition_pins [pin_places $partition_pins]
foreach pin $partition_pins {
  [lindex $pin 2] disconnect
}

# Buffers that the earlier repair put towards the partitions now drive
# nothing and are removed.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

# The tree takes a row a few below the clock trunk's, which is the highest.
set row [lindex [full_rows_below [lindex $partition_pins 0 1]] end-3]
set half [expr {[llength $partition_pins] / 2}]
set centre_x [expr {([lindex $partition_pins 0 0] + [lindex $partition_pins end 0]) / 2}]
set root_net [add_buffer valid_tree $centre_x $row $valid_net SIGNAL]
branch valid_tree_0 [lrange $partition_pins 0 [expr {$half - 1}]] $root_net $row SIGNAL
branch valid_tree_1 [lrange $partition_pins $half end] $root_net $row SIGNAL

set tree_nets {}
foreach net [$block getNets] {
  if {[string match valid_tree* [$net getName]]} {
    lappend tree_nets [$net getName]
  }
}
# Repair would put slew buffers into each branch, sized against the average
# wire of all layers rather than M6 and M7, so the nets are kept as built.
set_net_routing -layers M6-M7 [get_nets $tree_nets]
set_dont_touch [get_cells valid_tree*]
set_dont_touch [get_nets $tree_nets]
puts "fft_valid tree: [llength [get_cells valid_tree*]] buffers to [llength $partition_pins] partitions"
