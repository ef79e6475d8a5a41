# SCAN ENABLE DISTRIBUTION
# scan_en reaches the SE pin of each of the top's 3,800 or so scan flops and
# the scan_en pin of every partition. Both sign-off modes hold it by case
# analysis, and shift runs at a tenth of the functional clock, so its net
# needs only the slew and capacitance limits. Left to the repair inside
# timing-driven global placement, it took 940 buffers (run 41's layout,
# 466 of them repeaters with a single load), 3.7% of the top's placed cells.
# The net is kept from that repair, and a tree of clusters is built on the
# placed flops instead: the pins are split in halves across the longer side
# of their box until a cluster holds at most SCAN_ENABLE_FANOUT of them, a
# buffer at each cluster's centre drives it, and the buffers are clustered
# the same way until few enough are left for the port's net.

proc scan_enable_source {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_en] getNet]
  # The port buffer, where there is one, drives the tree.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match input* [$inst getName]] && [$iterm isInputSignal]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Keeps the net from the repair of global placement.
proc scan_enable_hold {} {
  set net [scan_enable_source]
  $net setDoNotTouch 1
  puts "scan enable: [$net getName] kept from repair, [llength [$net getITerms]] pins"
}

proc scan_enable_split {pins fanout} {
  if {[llength $pins] <= $fanout} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $index $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [scan_enable_split [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [scan_enable_split [lrange $sorted $half end] $fanout]
}

proc scan_enable_pin {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
  set fanout $::env(SCAN_ENABLE_FANOUT)
  set source [scan_enable_source]
  $source setDoNotTouch 0
  set core [$block getCoreArea]
  set pins {}
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [scan_enable_pin $iterm]
    }
  }
  set sinks [llength $pins]
  set level 0
  set buffers 0
  while {[llength $pins] > $fanout} {
    set next {}
    set index 0
    foreach cluster [scan_enable_split $pins $fanout] {
      set name scan_enable_tree_${level}_$index
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_out]
      set x 0
      set y 0
      foreach pin $cluster {
        set x [expr {$x + [lindex $pin 0]}]
        set y [expr {$y + [lindex $pin 1]}]
        set iterm [lindex $pin 2]
        $iterm disconnect
        $iterm connect $net
      }
      set x [expr {$x / [llength $cluster] - [$master getWidth] / 2}]
      set y [expr {$y / [llength $cluster] - [$master getHeight] / 2}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm Y] connect $net
      [$inst findITerm A] connect $source
      lappend next [scan_enable_pin [$inst findITerm A]]
      incr index
      incr buffers
    }
    set pins $next
    incr level
  }
  puts "scan enable tree: $buffers buffers in $level levels to $sinks pins"
}
