source [file join [file dirname [info script]] clock_root.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops by bands of rows, in alternating directions along each band.
proc serpentine {flops band upward} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {int($y / $band)}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# A buffer between a scan port and the chain, placed inside the core next
# to the pin, so that every switching port has a buffer.
proc add_port_buffer {block master core bterm name} {
  set buffer [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Removes a net that only a tie cell drove, with the tie cell if it serves
# nothing else.
proc remove_tie_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# SCAN FLOPS BY CLOCK DOMAIN
# SCAN_CHAINS gives each clock port its chain numbers, as in clk:0,1, and
# chain N runs from scan_in[N] to scan_out[N].
set domains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] root numbers
  dict set domains $root [split $numbers ,]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
      utl::error FLW 30 "[$inst getName] is clocked from '$root', which has no scan chain"
    }
    dict lappend flops $root $inst
  }
}
dict for {root numbers} $domains {
  if {![dict exists $flops $root]} {
    utl::error FLW 31 "no scan flop is clocked from $root for chains $numbers"
  }
  foreach number $numbers {
    foreach port [list "scan_in\[$number\]" "scan_out\[$number\]"] {
      if {[$block findBTerm $port] eq "NULL"} {
        utl::error FLW 32 "chain $number has no port $port"
      }
    }
  }
}

# CHAINS BY LOCATION
# A domain's flops are cut into vertical strips of equal count, one for each
# of its chains, taken west to east in the order of the chain numbers. Every
# chain climbs the west half of its strip and comes back down the east half,
# so that it starts and ends near the south edge.
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
dict for {root numbers} $domains {
  set share [llength $numbers]
  set members [lmap entry [lsort -real -index 0 [lmap inst [dict get $flops $root] { list [lindex [centre $inst] 0] $inst }]] { lindex $entry 1 }]
  set size [expr {int(ceil([llength $members] / double($share)))}]
  set strip 0
  foreach number $numbers {
    set strip_flops [lrange $members [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set half [expr {[llength $strip_flops] / 2}]
    set up [serpentine [lrange $strip_flops 0 [expr {$half - 1}]] $band 1]
    set down [serpentine [lrange $strip_flops $half end] $band 0]
    lappend chains $number $root [concat $up $down]
    incr strip
  }
}

# STITCH
# SDFH has only QN, so every chain inverts at each stage.
foreach {index root chain_flops} $chains {
  set input_name "scan_in\[$index\]"
  set output_name "scan_out\[$index\]"
  set input [$block findBTerm $input_name]
  set output [$block findBTerm $output_name]

  set input_net [$input getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block $input_name]
    $input connect $input_net
  }
  set buffer [add_port_buffer $block $port_buffer $core $input scan_in${index}_buffer]
  [$buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block scan_in${index}_buffered]
  [$buffer findITerm Y] connect $previous

  foreach inst $chain_flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties the scan outputs low, and synthesis may join several ports
  # on one tie net. Each port gets a net of its own.
  set tie_net [$output getNet]
  $output disconnect
  set output_net [odb::dbNet_create $block scan_out${index}_port]
  $output connect $output_net
  if {$tie_net ne "NULL"} {
    remove_tie_net $tie_net
  }
  set buffer [add_port_buffer $block $port_buffer $core $output scan_out${index}_buffer]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output_net

  puts "scan chain $index: [llength $chain_flops] flops on $root from $input_name to $output_name"
}

# SUPPLIES
# The port buffers are new instances, so the global connections are applied
# again to put their supply pins on the grid's nets.
global_connect
