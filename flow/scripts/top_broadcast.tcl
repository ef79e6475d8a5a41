source [file join [file dirname [info script]] buffer_tree.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BROADCAST NETS
# Nets driven inside the top that reach a pin of every partition: the
# coupling taps and the configuration. Each is driven from the middle of
# the strip, by one buffer for the west half of the partitions and one for
# the east half, each with a repeater half way out, on M6 and M7. Left to
# repair, these nets took about 1,700 buffers, because it sized them against
# wires of the lower layers.
set partition_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr partition_count
  }
}

set broadcast {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set reached {}
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict set reached [$inst getName] 1
    } elseif {[$iterm isOutputSignal]} {
      set driver $inst
    }
  }
  if {[dict size $reached] == $partition_count && $driver ne ""} {
    lappend broadcast $net $driver
  }
}
if {![llength $broadcast]} {
  error "no net reaches every partition from a cell of the top"
}

# DRIVERS
# Each net's driver is placed in the middle of the strip, in the rows below
# the clock trunk and the fft_valid tree, and its two buffers beside it.
tree_setup $::env(BROADCAST_BUFFER)
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_pins [$inst findITerm clk]
  }
}
set partition_pins [pin_places $partition_pins]
set rows [full_rows_below [lindex $partition_pins 0 1]]
set rows [lrange $rows end-[expr {$::env(BROADCAST_ROWS) + 3}] end-4]
set middle [expr {([lindex $partition_pins 0 0] + [lindex $partition_pins end 0]) / 2}]

# Places an instance FIRM at the nearest free spot of the rows, which are
# taken in turn so that the drivers stay in a compact block.
set ::broadcast_row 0
proc place_firm {inst x rows} {
  set master $::tree_master
  set ::tree_master [$inst getMaster]
  set row [lindex $rows [expr {$::broadcast_row % [llength $rows]}]]
  incr ::broadcast_row
  set y [[$row getBBox] yMin]
  set spot [free_spot $x $y]
  set ::tree_master $master
  $inst setOrient [$row getOrient]
  $inst setLocation $spot $y
  $inst setPlacementStatus FIRM
  lappend ::tree_obstacles [$inst getBBox]
  return $row
}

# A load's place: a partition's pin, or the middle of the guide that holds
# its cell.
proc load_x {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
  }
  expr {([$box xMin] + [$box xMax]) / 2}
}

set built 0
set nets {}
set registers {}
foreach {net driver} $broadcast {
  set row [place_firm $driver $middle $rows]

  # A driver that inverts a register's only output takes the register beside
  # it, because the scan flop has only an inverting output.
  set register $driver
  set input [$driver findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set sinks 0
    set source ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      } elseif {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$sinks == 1 && $source ne "" && [$source findITerm D] ne "NULL" && [$source getPlacementStatus] ne "FIRM"} {
      place_firm $source $middle [list $row]
      set register $source
    }
  }
  lappend registers $register

  # The partitions' pins move to the two buffers, west and east of the
  # middle, and so do loads in a guide, such as the status snapshot of the
  # register port, which reads the taps at the southwest corner. Other
  # loads stay on the driver, because they are not placed yet.
  set west {}
  set east {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
    } elseif {[$inst getGroup] ne "NULL"} {
      set box [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
    } else {
      continue
    }
    if {[$box xMax] < $middle} {
      lappend west $iterm
    } else {
      lappend east $iterm
    }
  }
  foreach {side loads} [list west $west east $east] {
    foreach iterm $loads {
      $iterm disconnect
    }
    set name [string map {\\ {} [ _ ] {} . _} [$net getName]]_$side
    set side_net [add_buffer broadcast_$name $middle $row $net SIGNAL]
    lappend nets [$side_net getName]

    # Loads beyond half the side's reach take a repeater there, because a
    # single wire to the end partition, 200 um on M6 and M7, gave 430 ps
    # of slew against the 320 ps limit.
    set reach 0
    foreach iterm $loads {
      set reach [expr {max($reach, abs([load_x $iterm] - $middle))}]
    }
    set far {}
    foreach iterm $loads {
      if {abs([load_x $iterm] - $middle) > $reach / 2} {
        lappend far $iterm
      } else {
        $iterm connect $side_net
      }
    }
    if {[llength $far]} {
      set sign [expr {$side eq "west" ? -1 : 1}]
      set far_net [add_buffer broadcast_${name}_far [expr {$middle + $sign * $reach / 2}] $row $side_net SIGNAL]
      foreach iterm $far {
        $iterm connect $far_net
      }
      lappend nets [$far_net getName]
    }
  }
  incr built
}

# The configuration registers take their data from the register port's DSP
# copies at the southwest corner, 150 um away, and the taps' from the
# smoothers. These nets are routed on M6 and M7 as well, with any other loads
# that they have near their source.
set feeds 0
foreach driver $registers {
  set data [$driver findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL" || [llength [[$data getNet] getBTerms]]} {
    continue
  }
  lappend nets [[$data getNet] getName]
  incr feeds
}

# Repair would rebuffer these nets against the average wire of all layers,
# so they are kept as built, on M6 and M7.
set_net_routing -layers M6-M7 [get_nets $nets]
set_dont_touch [get_nets $nets]
set_dont_touch [get_cells broadcast_*]
puts "broadcast: $built nets from the middle of the strip, [llength [get_cells broadcast_*]] buffers, $feeds feeding nets"

# SCAN ENABLE
# Kept from the repair of global placement until its tree is built
# (top_scan_enable.tcl).
source [file join [file dirname [info script]] top_scan_enable.tcl]
scan_enable_hold
