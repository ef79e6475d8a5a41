# CLOCK OF THE TOP'S OWN REGISTERS
# The top's registers launch and capture against registers inside the
# partitions, and the port budgets count from a top register at their mean
# arrival, so that mean must meet the mean over the partitions' registers
# at the slow and the fast corner alike. The trunk is common to both. The
# partitions' part beyond it scales from slow to fast by about 1.64, and the
# top's tree of SLVT buffers by less, so a short chain of buffers at the
# root of the top's tree makes up the rest: LVT and RVT buffers scale by
# more, SLVT ones by less. The chain is chosen by trial, one buffer at a
# time, measuring both corners after each.

# Mean arrival at the rising edge, midway between early and late, as the
# sign-off command's reference register takes it.
proc balance_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2}
}

proc balance_mean {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [balance_arrival $pin $scene]}]
  }
  expr {$sum / [llength $pins]}
}

# The partitions' registers are behind their timing views, whose sessions
# wrote the mean register latency from the clock pin at each corner.
# PART_CLOCK_OFFSET adds what flat timing of the routed block found beyond
# that, because the views take an ideal edge at the pin.
proc balance_gaps {} {
  set gaps {}
  foreach scene $::balance_scenes latency [list $::env(PART_CLOCK_LATENCY) $::env(PART_CLOCK_LATENCY_FAST)] {
    set target [expr {[balance_mean $::balance_partition_pins $scene] + $latency + $::env(PART_CLOCK_OFFSET)}]
    lappend gaps [expr {$target - [balance_mean $::balance_own_pins $scene]}]
  }
  return $gaps
}

proc balance_cost {gaps} {
  tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]
}

# The chain grows at the tap's input, which the trunk's root shares with the
# partitions' branches. Each buffer is taken out again by joining its two
# nets, because the tool's own buffer removal takes every buffer when its
# argument matches nothing.
proc balance_insert {master} {
  set block [ord::get_db_block]
  set tap [$block findInst clk_own_tap]
  set dbu [$block getDbUnitsPerMicron]
  set location [lmap coordinate [$tap getLocation] {expr {double($coordinate) / $dbu}}]
  set before [balance_chain]
  insert_buffer -buffer_cell $master -load_pins [get_pins clk_own_tap/A] -location $location \
    -buffer_name clk_own_delay -net_name clk_own_delay
  set added {}
  foreach name [balance_chain] {
    if {$name ni $before} {
      lappend added $name
    }
  }
  if {[llength $added] != 1} {
    error "inserting $master at the tap added [llength $added] buffers"
  }
  lindex $added 0
}

proc balance_remove {name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}

# The chain in order from the trunk's root to the tap.
proc balance_chain {} {
  set block [ord::get_db_block]
  set chain {}
  set inst [$block findInst clk_own_tap]
  while {1} {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clk_own_delay* [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 [$driver getName]]
    set inst $driver
  }
  return $chain
}

# A trial without a buffer leaves it in place, off the chain, so that it
# comes back under its own name.
proc balance_bypass {name} {
  set buffer [[ord::get_db_block] findInst $name]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  [$buffer findITerm A] disconnect
  list $buffer $input_net $output_net $loads
}

proc balance_restore {bypass} {
  lassign $bypass buffer input_net output_net loads
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  [$buffer findITerm A] connect $input_net
}

proc balance_swap {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set before [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $master]
  return $before
}

proc balance_update {parasitics} {
  if {$parasitics ne "-extracted"} {
    estimate_parasitics $parasitics
  }
}

# PARASITICS is the estimate to use (-placement or -global_routing), or
# -extracted on a routed database whose parasitics are read. There the first
# buffer of the chain stays, so that the trunk's root keeps its extracted
# net, and the nets that change are the few micrometres inside the chain.
proc balance_clock {parasitics} {
  set ::balance_scenes [lmap scene [sta::scenes] {$scene name}]
  if {[llength $::balance_scenes] != 2} {
    error "the balance needs the slow and the fast corner, found $::balance_scenes"
  }
  set ::balance_partition_pins [get_pins -of_objects [get_cells -filter "ref_name == fdeq_part"] -filter "name == clk"]
  set ::balance_own_pins {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend ::balance_own_pins $pin
    }
  }
  unset_dont_touch [get_cells clk_own_tap]
  foreach name [balance_chain] {
    unset_dont_touch [get_cells $name]
  }
  set fixed [expr {$parasitics eq "-extracted" ? 1 : 0}]

  balance_update $parasitics
  set gaps [balance_gaps]
  puts [format "clock balance: start, own registers early by %.1f ps (slow) and %.1f ps (fast), chain %s" {*}$gaps [balance_chain]]
  for {set step 0} {$step < 24 && [balance_cost $gaps] > $::env(BALANCE_TOLERANCE)} {incr step} {
    set best {}
    set best_cost [balance_cost $gaps]

    foreach master $::env(BALANCE_BUFFERS) {
      set name [balance_insert $master]
      balance_update $parasitics
      set trial [balance_gaps]
      if {[balance_cost $trial] < $best_cost} {
        set best [list insert $master]
        set best_cost [balance_cost $trial]
      }
      balance_remove $name
    }

    foreach name [lrange [balance_chain] $fixed end] {
      set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
      foreach other $::env(BALANCE_BUFFERS) {
        if {$other eq $master} {
          continue
        }
        balance_swap $name $other
        balance_update $parasitics
        set trial [balance_gaps]
        if {[balance_cost $trial] < $best_cost} {
          set best [list swap $name $other]
          set best_cost [balance_cost $trial]
        }
        balance_swap $name $master
      }
    }

    foreach name [lrange [balance_chain] $fixed end] {
      set bypass [balance_bypass $name]
      balance_update $parasitics
      set trial [balance_gaps]
      if {[balance_cost $trial] < $best_cost} {
        set best [list remove $name]
        set best_cost [balance_cost $trial]
      }
      balance_restore $bypass
    }

    if {![llength $best]} {
      break
    }
    lassign $best action item master
    switch $action {
      insert { balance_insert $item }
      swap { balance_swap $item $master }
      remove { balance_remove $item }
    }
    balance_update $parasitics
    set gaps [balance_gaps]
    puts [format "clock balance: %s, early by %.1f ps (slow) and %.1f ps (fast)" [join $best] {*}$gaps]
  }

  set chain [balance_chain]
  set_dont_touch [get_cells clk_own_tap]
  foreach name $chain {
    set_dont_touch [get_cells $name]
  }
  set masters [lmap name $chain {[[[ord::get_db_block] findInst $name] getMaster] getName}]
  puts [format "clock balance: %d buffers (%s), own registers early by %.1f ps (slow) and %.1f ps (fast)" \
    [llength $chain] $masters {*}$gaps]
}
