source [file join [file dirname [info script]] buffer_tree.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
tree_setup $::env(TRUNK_BUFFER)

# LOADS OF THE CLOCK PORT
# The partition pins and the tap of the top's own tree wait off the net, so
# the port drives nothing yet.
set port [$block findBTerm clk]
set port_net [$port getNet]
set partition_pins [pin_places $::trunk_partition_pins]
set count [llength $partition_pins]
if {[llength [$port_net getITerms]]} {
  error "the clock port drives [llength [$port_net getITerms]] pins before the trunk, expected none"
}

# TRUNK ROWS
# The trunk runs along the highest full row of the strip, just below the
# partitions' south edges and their clock pins.
set core [$block getCoreArea]
set full_rows [full_rows_below [lindex $partition_pins 0 1]]
set trunk_row [lindex $full_rows end]
set trunk_y [[$trunk_row getBBox] yMin]
set centre_x [expr {([lindex $partition_pins 0 0] + [lindex $partition_pins end 0]) / 2}]

# REPEATERS
# From the port at the southwest corner east to the middle of the row.
set port_box [$port getBBox]
set start_x [$core xMin]
set length [expr {$centre_x - $start_x + $trunk_y - [$port_box yMin]}]
set stages [expr {max(1, int(ceil(double($length) / round($::env(TRUNK_REPEATER_DISTANCE) * $dbu))))}]
set net [add_buffer clk_trunk_0 $start_x $trunk_row $port_net CLOCK]
for {set stage 1} {$stage < $stages} {incr stage} {
  set x [expr {$start_x + ($centre_x - $start_x) * $stage / $stages}]
  set net [add_buffer clk_trunk_$stage $x $trunk_row $net CLOCK]
}
set root_net [add_buffer clk_trunk_root $centre_x $trunk_row $net CLOCK]

# BALANCED TREE
set half [expr {$count / 2}]
branch clk_tree_0 [lrange $partition_pins 0 [expr {$half - 1}]] $root_net $trunk_row CLOCK
branch clk_tree_1 [lrange $partition_pins $half end] $root_net $trunk_row CLOCK

# OWN REGISTERS
# The top's own tree hangs on the trunk's root beside the partitions'
# branches, its clock of the tree step goes, and it is delayed to the
# partitions' registers afterwards.
unset_dont_touch [get_cells clk_own_tap]
[[$block findInst clk_own_tap] findITerm A] connect $root_net
set_dont_touch [get_cells clk_own_tap]
delete_clock [get_clocks clk_own_tree]
set_propagated_clock [all_clocks]
puts "clock trunk: $stages repeaters, a tree of $count pins and the top's own tap on the trunk's root"

# The trunk and the tree stay as built.
set_dont_touch [get_cells {clk_trunk_* clk_tree_*}]
