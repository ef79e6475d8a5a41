source [file join [file dirname [info script]] pre_cts.tcl]
source [file join [file dirname [info script]] buffer_tree.tcl]

# PARTITION CLOCK PINS
# The tree builder makes only the top's own trees. The partitions' clock pins
# leave the clock net for that step and are joined to the trunk after it.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set ::trunk_partition_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::trunk_partition_pins $iterm
  }
}
set partition_pins [pin_places $::trunk_partition_pins]
foreach iterm $::trunk_partition_pins {
  $iterm disconnect
}
puts "clock trunk: [llength $::trunk_partition_pins] partition clock pins wait for the trunk"

# TAP OF THE TOP'S OWN TREE
# The top's own registers take the clock at the middle of the strip, where
# the trunk's balanced tree to the partitions starts, so that both run the
# same trunk. The tap sits one row below the trunk's row, and the tree
# builder grows the top's tree from it. The tree builder traces through a
# buffer on the clock's path and would grow one tree from the port, so for
# this step the tap's input stays open and its output carries a clock of its
# own, which goes again once the trunk reaches the tap after the tree.
tree_setup $::env(TRUNK_BUFFER)
set full_rows [full_rows_below [lindex $partition_pins 0 1]]
set tap_row [lindex $full_rows end-1]
set centre_x [expr {([lindex $partition_pins 0 0] + [lindex $partition_pins end 0]) / 2}]

set own_loads [$port_net getITerms]
foreach iterm $own_loads {
  $iterm disconnect
}
set own_net [add_buffer clk_own_tap $centre_x $tap_row $port_net CLOCK]
[[$block findInst clk_own_tap] findITerm A] disconnect
foreach iterm $own_loads {
  $iterm connect $own_net
}
set_dont_touch [get_cells clk_own_tap]
create_clock -name clk_own_tree -period [get_property [get_clocks clk] period] [get_pins clk_own_tap/Y]
puts "clock tap: [llength $own_loads] loads of the top's own tree at [format %.1f [expr {double($centre_x) / [$block getDbUnitsPerMicron]}]] um"
