set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]

# The port behind a flop's clock net, through any clock gates.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set net NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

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

proc ports_of_pattern {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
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
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
      utl::error FLW 30 "[$inst getName] is clocked from no port"
    }
    dict lappend domains $root $inst
  }
}

set scan_inputs [ports_of_pattern $block scan_in*]
set scan_outputs [ports_of_pattern $block scan_out*]
set chain_count [llength $scan_inputs]
if {$chain_count != [llength $scan_outputs] || [dict size $domains] > $chain_count} {
  utl::error FLW 31 "[dict size $domains] clock domains for $chain_count scan inputs and [llength $scan_outputs] scan outputs"
}

# CHAINS BY LOCATION
# Each domain gets one chain, and the largest gets the chains left over. A
# domain's flops are cut into vertical strips of equal count, one a chain.
# Every chain climbs the west half of its strip and comes back down the east
# half, so that it starts and ends near its pins on the south edge.
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set by_size [lsort -decreasing -integer -index 1 [lmap {root flops} $domains { list $root [llength $flops] }]]
set chains {}
foreach entry $by_size {
  set root [lindex $entry 0]
  set share [expr {$root eq [lindex $by_size 0 0] ? $chain_count - [dict size $domains] + 1 : 1}]
  set flops [lmap entry [lsort -real -index 0 [lmap inst [dict get $domains $root] { list [lindex [centre $inst] 0] $inst }]] { lindex $entry 1 }]
  set size [expr {int(ceil([llength $flops] / double($share)))}]
  for {set strip 0} {$strip < $share} {incr strip} {
    set members [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set half [expr {[llength $members] / 2}]
    set up [serpentine [lrange $members 0 [expr {$half - 1}]] $band 1]
    set down [serpentine [lrange $members $half end] $band 0]
    lappend chains [list $root [concat $up $down]]
  }
}

# STITCH
# SDFH has only QN, so every chain inverts at each stage.
foreach chain $chains input_name $scan_inputs output_name $scan_outputs {
  lassign $chain root flops
  set input [$block findBTerm $input_name]
  set output [$block findBTerm $output_name]
  set index [regsub -all {[^0-9]} $input_name ""]

  set input_net [$input getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block $input_name]
    $input connect $input_net
  }
  set buffer [add_port_buffer $block $port_buffer $core $input scan_in${index}_buffer]
  [$buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block scan_in${index}_buffered]
  [$buffer findITerm Y] connect $previous

  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties the scan outputs low, and synthesis may join both ports on
  # one tie net. Each port gets a net of its own.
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

  puts "scan chain $index: [llength $flops] flops on $root from $input_name to $output_name"
}

# SUPPLIES
# The port buffers are new instances, so the global connections are applied
# again to put their supply pins on the grid's nets.
global_connect
