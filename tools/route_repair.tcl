# REPAIR ON THE ROUTER'S WIRES
# Sourced by the top's hook ahead of global routing, so that the flow's
# repair after it calls these helpers in place of its own.
if {[info procs repair_timing_helper] ne "" && [info procs flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
  rename repair_design_helper flow_repair_design_helper

  # Hold is padded only at ends that miss the margin. By default the repair
  # pads every end near it, and the top's fft inputs ended 30 to 60 ps over
  # a margin of 15 ps (run 17).
  proc repair_timing_helper {args} {
    flow_repair_timing_helper {*}$args -hold_missed_only
  }

  # Slew, capacitance and fanout are repaired only where a limit is broken.
  # The router's repair also buffers long nets into and over the partitions
  # that no limit asks for, about 2,700 buffers at the top in run 17.
  proc repair_design_helper {} {
    set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
      + [sta::max_fanout_violation_count]}]
    puts "limit violations before repair: $violations"
    if {$violations > 0} {
      flow_repair_design_helper
    }
  }
}
