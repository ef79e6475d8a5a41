# PORT BUFFERS
# The placer's port buffering passes over a few inputs, which then meet
# logic directly. Each of those gets its buffer here, so that every input
# that switches has one. Timing repair removes such buffers where it can,
# so every input's buffer is kept from it. Clock inputs are left to the
# tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    [[lindex $loads 0] getInst] setDoNotTouch 1
    continue
  }
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] -buffer_name port_buffer -net_name port_buffer]
  set_dont_touch $buffer
  incr added
}
puts "port buffers: $added added"
