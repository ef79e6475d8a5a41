source [file join [file dirname [info script]] pre_cts.tcl]

# PARTITION CLOCK PINS
# The tree builder makes the top's own trees from the clock ports, with its
# clock gates balanced. The partitions' clock pins leave the clock net for
# that step and are joined to the trunk after it.
set block [ord::get_db_block]
set ::trunk_partition_pins {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::trunk_partition_pins $iterm
  }
}
foreach iterm $::trunk_partition_pins {
  $iterm disconnect
}
puts "clock trunk: [llength $::trunk_partition_pins] partition clock pins wait for the trunk"
