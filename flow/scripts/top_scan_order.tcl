set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan inputs that a net reaches through buffers, each with the buffers on
# its way. Functional loads are passed by.
proc scan_loads {net out_buffer} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$inst eq $out_buffer || ($pin eq "SI" && [string match SDFH* [$master getName]])
        || ([$master isBlock] && [string match scan_in* $pin])} {
      lappend loads [list $iterm {}]
    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
      foreach entry [scan_loads [[$inst findITerm Y] getNet] $out_buffer] {
        lassign $entry load buffers
        lappend loads [list $load [linsert $buffers 0 $inst]]
      }
    }
  }
  return $loads
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc path_length {points} {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr length [manhattan $from $to]
  }
  return $length
}

proc leaf_changes {flops} {
  set changes 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

proc group_distance {flops point} {
  tcl::mathfunc::min {*}[lmap inst $flops {manhattan $point [centre $inst]}]
}

# Nearest-neighbour walk through a group of flops from a point.
proc nearest_walk {flops start} {
  set walk {}
  set position $start
  while {[llength $flops]} {
    set best 0
    set best_distance inf
    set index 0
    foreach inst $flops {
      set distance [manhattan $position [centre $inst]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $flops $best]
    lappend walk $inst
    set position [centre $inst]
    set flops [lreplace $flops $best $best]
  }
  return $walk
}

# CHAINS OF THE TOP
# Chains that start at a partition's scan input only pass through the top
# and are left as they are.
set numbers {}
foreach entry $::env(SCAN_CHAINS) {
  lappend numbers {*}[split [lindex [split $entry :] 1] ,]
}

set chains {}
foreach number $numbers {
  set in_port [$block findBTerm "scan_in\[$number\]"]
  set out_port [$block findBTerm "scan_out\[$number\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
    utl::error FLW 40 "chain $number has no connected scan_in or scan_out port"
  }
  set out_buffer NULL
  foreach iterm [[$out_port getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "NULL"} {
    utl::error FLW 41 "scan_out\[$number\] is not driven by a buffer"
  }

  # TRACE
  set net [$in_port getNet]
  set flops {}
  set passed {}
  set entry_net NULL
  while 1 {
    set loads [scan_loads $net $out_buffer]
    if {[llength $loads] != 1} {
      utl::error FLW 42 "chain $number: [llength $loads] scan inputs on net [$net getName] after [llength $flops] flops"
    }
    lassign [lindex $loads 0] load buffers
    set inst [$load getInst]
    if {$inst eq $out_buffer} {
      break
    }
    if {[[$inst getMaster] isBlock]} {
      if {[llength $flops]} {
        utl::error FLW 43 "chain $number runs from [[lindex $flops end] getName] into [$inst getName]"
      }
      break
    }
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
      utl::error FLW 44 "[$inst getName] on chain $number has no clock net"
    }
    if {[[$inst findITerm QN] getNet] eq "NULL"} {
      utl::error FLW 45 "[$inst getName] on chain $number has no QN net"
    }
    if {$entry_net eq "NULL"} {
      set entry_net [$load getNet]
    } else {
      lappend passed {*}$buffers
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[[$inst getMaster] isBlock]} {
    puts "scan order $number: passes to [$inst getName], not reordered"
    continue
  }
  if {![llength $flops]} {
    utl::error FLW 46 "chain $number has no scan flop"
  }

  # CHAIN ENDS
  # Buffers that repair put between the port buffers and the chain stay in
  # place, and the chain starts and ends next to them. At the far end the
  # first buffer that drives only the scan path is moved to the new last
  # flop.
  set exit_pin [$out_buffer findITerm A]
  foreach buffer [lreverse $buffers] {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] != 2 || [llength [$output getBTerms]]} {
      break
    }
    set exit_pin [$buffer findITerm A]
  }
  set entry_driver NULL
  foreach iterm [$entry_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set entry_driver [$iterm getInst]
    }
  }
  if {$entry_driver eq "NULL"} {
    utl::error FLW 47 "chain $number: net [$entry_net getName] has no driver"
  }
  dict set chains $number [list $flops $entry_net $entry_driver $exit_pin $passed]
}

# REORDER
# Every chain is traced before the first one is changed.
dict for {number chain} $chains {
  lassign $chain flops entry_net entry_driver exit_pin passed
  set start [centre $entry_driver]
  set finish [centre [$exit_pin getInst]]
  set changes_before [leaf_changes $flops]
  set length_before [path_length [concat [list $start] [lmap inst $flops {centre $inst}] [list $finish]]]

  # GROUPS BY CLOCK LEAF
  set groups {}
  foreach inst $flops {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set arrivals {}
  set total 0.0
  dict for {leaf members} $groups {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min_rise]}]
    }
    dict set arrivals $leaf [expr {$sum / [llength $members]}]
    set total [expr {$total + $sum}]
  }

  # GROUP ORDER
  # The group nearest the far end goes last. The others are taken nearest
  # first from the near end, and a leaf that arrives later than the current
  # one counts 2 um further per ps, because a later capture clock eats into
  # hold. The chain's mean arrival stands for the scan_in port, which is
  # timed from about the mean.
  set remaining [dict keys $groups]
  set last {}
  if {[llength $remaining] > 1} {
    set last [lindex [lsort -integer -index 1 [lmap leaf $remaining {list $leaf [group_distance [dict get $groups $leaf] $finish]}]] 0 0]
    set remaining [lsearch -all -inline -exact -not $remaining $last]
  }
  set late_weight [expr {2.0 * $dbu}]
  set position $start
  set arrival [expr {$total / [llength $flops]}]
  set order {}
  while {[llength $remaining]} {
    set best {}
    set best_cost inf
    foreach leaf $remaining {
      set cost [expr {[group_distance [dict get $groups $leaf] $position]
        + $late_weight * max(0.0, [dict get $arrivals $leaf] - $arrival)}]
      if {$cost < $best_cost} {
        set best $leaf
        set best_cost $cost
      }
    }
    set walk [nearest_walk [dict get $groups $best] $position]
    lappend order {*}$walk
    set position [centre [lindex $walk end]]
    set arrival [dict get $arrivals $best]
    set remaining [lsearch -all -inline -exact -not $remaining $best]
  }
  if {$last ne ""} {
    lappend order {*}[lreverse [nearest_walk [dict get $groups $last] $finish]]
  }

  # REWIRE
  set previous $entry_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  $exit_pin disconnect
  $exit_pin connect $previous

  # UNUSED SCAN BUFFERS
  # Buffers that repair put on the old links and that now drive nothing are
  # removed with their nets, downstream ones first. The stitch's own _scan
  # nets all keep a load, since every QN on the chain still drives an SI or
  # the chain's exit.
  set removed 0
  foreach buffer [lreverse $passed] {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
      continue
    }
    set loaded 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }

  set length_after [path_length [concat [list $start] [lmap inst $order {centre $inst}] [list $finish]]]
  puts [format "scan order %d: %d flops, %d leaf groups, leaf changes %d before and %d after, %.1f um of scan wire before and %.1f um after, %d buffers removed" \
    $number [llength $order] [dict size $groups] $changes_before [leaf_changes $order] \
    [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] $removed]
}

# WIRES OF THE NEW LINKS
estimate_parasitics -placement
