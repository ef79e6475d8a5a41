set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Guides are inclusive regions. Their cells stay inside, and the detailed
# placer keeps all other cells out, so the guides leave the port band along
# the south edge and the side band at the west end free for the port
# buffers. Each guide is sized for its cells at the fill below, which leaves
# room for scan flops, buffers and repair.
set fill 0.5
set port_band [expr {round($::env(TOP_PORT_BAND) * $dbu)}]
set side_band [expr {round($::env(TOP_SIDE_BAND) * $dbu)}]

# Instances whose names, as written in the netlist, begin with one of the
# prefixes. The database escapes the brackets in names.
proc members {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend found $inst
        break
      }
    }
  }
  if {![llength $found]} {
    error "no instance begins with $prefixes"
  }
  return $found
}

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc make_guide {name insts xmin ymin xmax ymax} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($xmin)}] [expr {round($ymin)}] [expr {round($xmax)}] [expr {round($ymax)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "guide %s: %d cells in %.1f x %.1f um" $name [llength $insts] [expr {($xmax - $xmin) / $dbu}] [expr {($ymax - $ymin) / $dbu}]]
}

# STRIP
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set strip_top [[[lindex $partitions 0] getBBox] yMin]
set strip_bottom [expr {[$core yMin] + $port_band}]
set strip_height [expr {$strip_top - $strip_bottom}]

# REGISTER PORT AND CROSSINGS
# Southwest corner, next to the AHB and reset pins, with both ends of each
# crossing so that its paths stay short.
set register_port [members {u_reg_slave. u_snapshot_receive. u_snapshot_send. u_cfg_dsp. u_dsp_reset_hclk_sync. u_fabric_reset_sync. u_dsp_reset_sync.}]

# Synthesis leaves part of the address decode at the top level, so every
# cell between the AHB pins and the first registers joins as well, to keep
# the port budgets' paths short.
set chosen {}
foreach inst $register_port {
  dict set chosen $inst 1
}
set ahb_pins [get_ports ahb_h*]
foreach cell [concat [get_fanout -from $ahb_pins -only_cells] [get_fanin -to $ahb_pins -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && [$inst getGroup] eq "NULL"} {
    dict set chosen $inst 1
  }
}
set register_port [dict keys $chosen]
set width [expr {[cell_area $register_port] / $fill / $strip_height}]
set west_end [expr {[$core xMin] + $side_band}]
make_guide register_port $register_port $west_end $strip_bottom [expr {$west_end + $width}] $strip_top

# ESTIMATOR
# The estimator takes one guide in the middle of the strip, around the tone
# pins and the broadcast registers of the taps, which are placed with their
# distribution before global placement. Inside the guide, timing-driven
# placement orders the pipeline. Bands for its stages in a fixed order ran
# the signals that all four scaling products or both correlators share
# (the reciprocal, the tone) 50 to 100 um along the strip. Repair then
# rebuilt 6,000 cells of logic to meet the clock, or missed it by 158 ps. Left free, the estimator spread from
# the strip up into the channels beside the middle partitions.
set estimator {}
foreach inst [members {u_est.}] {
  if {![string match u_est.broadcast* [string map {\\ {}} [$inst getName]]]} {
    lappend estimator $inst
  }
}
set width [expr {[cell_area $estimator] / $fill / $strip_height}]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set estimator_west [expr {$middle - $width / 2}]
if {$estimator_west < $west_end + [cell_area $register_port] / $fill / $strip_height} {
  error "the estimator's guide reaches into the register port's"
}
make_guide estimator $estimator $estimator_west $strip_bottom [expr {$middle + $width / 2}] $strip_top

# LINK REGISTERS
# Each channel holds the link registers between its two partitions, level
# with the exchange pins that they join.
for {set link 0} {$link < [llength $partitions] - 1} {incr link} {
  set west [lindex $partitions $link]
  set east [lindex $partitions [expr {$link + 1}]]
  set pins {}
  foreach iterm [$west getITerms] {
    if {[string match east_* [[$iterm getMTerm] getName]]} {
      lappend pins [[$iterm getBBox] yMin] [[$iterm getBBox] yMax]
    }
  }
  foreach iterm [$east getITerms] {
    if {[string match west_* [[$iterm getMTerm] getName]]} {
      lappend pins [[$iterm getBBox] yMin] [[$iterm getBBox] yMax]
    }
  }
  set low [tcl::mathfunc::min {*}$pins]
  set high [tcl::mathfunc::max {*}$pins]
  set registers [members [list "g_link\[$link\]."]]
  set xmin [[$west getBBox] xMax]
  set xmax [[$east getBBox] xMin]
  set height [expr {max($high - $low, [cell_area $registers] / $fill / ($xmax - $xmin))}]
  set centre [expr {($high + $low) / 2.0}]
  make_guide link$link $registers $xmin [expr {$centre - $height / 2}] $xmax [expr {$centre + $height / 2}]
}
