# Makes the top's own clk registers take the clock 30 ps late, so that the balance row fails and no other.
#
# The shift is later rather than earlier, because the top's launches into the
# partitions have the least hold margin at FF (16.5 ps in release 1.2).
set shift 30

set partitions [lmap cell [get_cells -filter "ref_name == fdeq_part" *] {get_full_name $cell}]
if {![llength $partitions]} {
  error "no instance of fdeq_part in the top"
}

# TOP REGISTERS
# The leaf wire into each clock pin takes the shift, at both edges and both
# sides, so the tree above it and the partitions keep their own arrival. The
# derates apply to the added delay as well, which costs paths between the
# top's registers about 3 ps of hold.
set wires {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set inside 0
  foreach partition $partitions {
    if {[string first "$partition/" $name] == 0} {
      set inside 1
    }
  }
  if {$inside || [get_property [get_cells -of_objects $pin] is_memory]} {
    continue
  }

  set found {}
  foreach edge [get_timing_edges -to $pin] {
    if {[get_full_name [get_property $edge from_pin]] ne $name} {
      lappend found $edge
    }
  }
  if {[llength $found] != 1} {
    error "$name has [llength $found] driving wires, expected one"
  }
  lappend wires [lindex $found 0]
}
if {![llength $wires]} {
  error "no clk register of the top found"
}

# All delays are read before the first is assigned, because each assignment
# makes the next read recompute the delays.
set assignments {}
foreach wire $wires {
  foreach edge {rise fall} {
    foreach side {min max} {
      lappend assignments [list -$edge -$side -from [get_property $wire from_pin] -to [get_property $wire to_pin] \
        [expr {[get_property $wire delay_${side}_$edge] + $shift}]]
    }
  }
}
foreach assignment $assignments {
  set_assigned_delay -net {*}$assignment
}
puts "clock of [llength $wires] top registers moved by $shift ps"
