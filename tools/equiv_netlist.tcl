read_db $::env(PART_ODB)
set block [ord::get_db_block]

if {[info exists ::env(NETLIST_FILE)]} {
  write_verilog $::env(NETLIST_FILE)
}

# COPY FOR THE CHECK
# The scan outputs are taken off the copy, as they are off the reference,
# because the RTL ties them low and only the stitched chains drive them.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

# BROKEN GATE
# The check's own test swaps the A1 and B inputs of one AO21, which changes
# its function wherever the two nets differ.
if {[info exists ::env(BROKEN_GATE)]} {
  set broken ""
  foreach inst [$block getInsts] {
    if {[string match AO21x* [[$inst getMaster] getName]]} {
      set first [$inst findITerm A1]
      set second [$inst findITerm B]
      if {[$first getNet] ne [$second getNet] && ($broken eq "" || [$inst getName] < [$broken getName])} {
        set broken $inst
      }
    }
  }
  if {$broken eq ""} {
    utl::error FLW 40 "no AO21 to break"
  }
  set first [$broken findITerm A1]
  set second [$broken findITerm B]
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
  puts "broken gate: A1 and B of [$broken getName] swapped"
}

# Tap cells have no logic view.
write_verilog -remove_cells {TAPCELL*} $::env(COPY_FILE)
