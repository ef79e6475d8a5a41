# CLOCK OF THE TOP'S OWN REGISTERS
# The top's registers launch and capture against registers inside the
# partitions, whose own tree adds the latency that the partition's timing
# view states. Buffers go in at the root of the top's own tree until its
# mean arrival comes within half a buffer of that of the partitions'
# registers.
set block [ord::get_db_block]
set own_net [[[$block findInst clk_own_tap] findITerm Y] getNet]
set partition_latency $::env(PART_CLOCK_LATENCY)

# With both corners loaded, arrivals are read at the slow one.
set ::balance_scene {}
if {[llength [sta::scenes]] > 1} {
  set ::balance_scene [list -scene slow]
}

proc arrival {pin} {
  with_output_to_variable text [list report_arrival {*}$::balance_scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == fdeq_part"] -filter "name == clk"]
set own_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    lappend own_pins $pin
  }
}

estimate_parasitics -placement
set target [expr {[mean [lmap pin $partition_pins {arrival $pin}]] + $partition_latency}]
set own [mean [lmap pin $own_pins {arrival $pin}]]
set dbu [$block getDbUnitsPerMicron]
set location [lmap coordinate [[$block findInst clk_own_tap] getLocation] {expr {double($coordinate) / $dbu}}]
set step 0
set stage 0
set delay_buffers {}
unset_dont_touch clk_own_tap
while {$target - $own > $step / 2} {
  if {$stage >= 40} {
    error "the top's own tree stays [format %.1f [expr {$target - $own}]] ps early after $stage buffers"
  }
  lappend delay_buffers [insert_buffer -buffer_cell $::env(BALANCE_BUFFER) -net [$own_net getName] -location $location \
    -buffer_name clk_own_delay -net_name clk_own_delay]
  estimate_parasitics -placement
  set before $own
  set own [mean [lmap pin $own_pins {arrival $pin}]]
  set step [expr {$own - $before}]
  incr stage
}
set_dont_touch clk_own_tap
foreach buffer $delay_buffers {
  set_dont_touch $buffer
}
puts [format "clock balance: %d buffers, own registers at %.1f ps, partition registers at %.1f ps" $stage $own $target]
