set platform $::env(PLATFORM_DIR)
set failures 0

proc report {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc is_physical {master} {
  expr {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}
}

# Loads reached from a net through buffers and inverters, as pairs of kind
# (port or pin) and object.
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# The port behind a clock net, through buffers, inverters and clock gates.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
set tech [ord::get_db_tech]

# FLOW SETTINGS
set config [read [open $::env(PART_CONFIG)]]
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> max_layer
report [expr {[info exists max_layer] && $max_layer eq "M5"}] "MAX_ROUTING_LAYER is M5 in the flow settings"

# UTILIZATION AT THE START
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_physical $master]} {
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set start [expr {100.0 * $used / $core_area}]
report [expr {abs($start - 52.0) <= 2.0}] [format "utilization at the floorplan %.1f%% (52%% +- 2)" $start]
odb::dbChip_destroy [[ord::get_db] getChip]

# PLACED PARTITION
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
report [expr {[llength $macros] == 4}] "[llength $macros] register file macros"
set m4 [$tech findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] m4_origin m4_count m4_step
set band_top [$core yMin]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  report $inside "$name lies inside the core"
  report [expr {$x % $grid == 0 && $y % $grid == 0}] "$name is on the manufacturing grid"
  report [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name is fixed"
  set band_top [expr {max($band_top, [$box yMax])}]

  # Signal pins on M4 tracks, and the pin edge facing the core's centre.
  set on_track 1
  set pin_sum 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} continue
    if {($py - $m4_origin) % $m4_step != 0} {
      set on_track 0
    }
    incr pins
    set pin_sum [expr {$pin_sum + $px}]
  }
  report $on_track "$name has every signal pin on an M4 track"
  set pin_side [expr {$pin_sum / $pins < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
  set centre_side [expr {$core_centre < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
  report [expr {$pin_side eq $centre_side}] "$name ([$inst getOrient]) faces its pins to the core's centre"
  report [expr {[$box xMin] == [$core xMin] || [$core xMax] - [$box xMax] < [[[lindex [$block getRows] 0] getSite] getWidth]}] \
    "$name stands flush with a core edge"

  # Keep-out
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    report 0 "$name has a halo"
    continue
  }
  set sides [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  report [expr {[tcl::mathfunc::min {*}$sides] >= 1000}] "$name has a halo of at least 1 um ([lmap side $sides {microns $side}])"
  set left [expr {[$box xMin] - [$halo xMin]}]
  set bottom [expr {[$box yMin] - [$halo yMin]}]
  set right [expr {[$box xMax] + [$halo xMax]}]
  set top [expr {[$box yMax] + [$halo yMax]}]
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $right && [$other_box xMax] > $left && [$other_box yMin] < $top && [$other_box yMax] > $bottom} {
      incr intruders
    }
  }
  report [expr {$intruders == 0}] "no cell inside the halo of $name ($intruders found)"
}
set band_share [expr {100.0 * ($band_top - [$core yMin]) / [$core dy]}]
report [expr {$band_share <= 40}] [format "macros stand in the lower part of the slice (top at %.0f%% of the core)" $band_share]

# PINS
proc edge_of {bterm die} {
  set box [$bterm getBBox]
  set gaps [list \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}]]
  set best ""
  foreach {side gap} $gaps {
    if {$best eq "" || $gap < $least} {
      set best $side
      set least $gap
    }
  }
  return $best
}

set expected {in_* south clk south tap_* south cfg_* south stat_* south rst_n south test_mode south scan_* south
  out_* north west_* west east_* east}
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lassign [$bterm getFirstPinLocation] placed
  if {!$placed} {
    lappend unplaced $name
    continue
  }
  set side ""
  foreach {pattern edge} $expected {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {$side eq "" || [edge_of $bterm $die] ne $side} {
    lappend misplaced "$name ([edge_of $bterm $die])"
  }
  lassign [$bterm getFirstPinLocation] ok px py
  dict set pin_x $name $px
  dict set pin_y $name $py
}
report [expr {[llength $unplaced] == 0}] "every pin is placed ([llength $unplaced] left: [lrange $unplaced 0 4])"
report [expr {[llength $misplaced] == 0}] "every pin is on its edge ([llength $misplaced] wrong: [lrange $misplaced 0 4])"

set in_order 1
set above 1
for {set bit 0} {[dict exists $pin_x "in_data\[$bit\]"]} {incr bit} {
  if {$bit > 0 && [dict get $pin_x "in_data\[$bit\]"] <= [dict get $pin_x "in_data\[[expr {$bit - 1}]\]"]} {
    set in_order 0
  }
  if {![dict exists $pin_x "out_data\[$bit\]"] || [dict get $pin_x "out_data\[$bit\]"] != [dict get $pin_x "in_data\[$bit\]"]} {
    set above 0
  }
}
report [expr {$bit > 0 && $in_order}] "in_data enters the south edge in bit order"
report [expr {$bit > 0 && $above && [dict get $pin_x out_valid] == [dict get $pin_x in_valid]}] "each out_ pin leaves the north edge straight above its in_ pin"
set m5_pitch [[$tech findLayer M5] getPitchX]
report [expr {abs([dict get $pin_x clk] - ([$die xMin] + [$die xMax]) / 2) <= $m5_pitch}] \
  "clk sits at the middle of the south edge"

# Neighbour pins at the height of the registers that drive them.
foreach side {west east} {
  set pin_heights {}
  set register_heights {}
  foreach bterm [$block getBTerms] {
    if {![string match ${side}_out* [$bterm getName]]} continue
    lappend pin_heights [dict get $pin_y [$bterm getName]]
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "NULL"} {
      lappend register_heights [lindex [$driver getLocation] 1]
    }
  }
  set pins_mean [expr {[tcl::mathop::+ {*}$pin_heights] / [llength $pin_heights]}]
  set registers_mean [expr {[tcl::mathop::+ {*}$register_heights] / [llength $register_heights]}]
  report [expr {abs($pins_mean - $registers_mean) <= 20000}] \
    [format "%s pins at %.1f um, their registers at %.1f um (20 um apart at most)" $side [microns $pins_mean] [microns $registers_mean]]
}

# ROUTING LAYERS
set top_level [[$tech findLayer M5] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
report [expr {[llength $high_pins] == 0}] "no pin above M5 ([lrange $high_pins 0 4])"
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
report [expr {$high_wires == 0}] "no supply wire above M5 ($high_wires found)"

# SCAN CHAINS
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] ""
  } elseif {[string match DFF* $master]} {
    incr plain
  }
}
report [expr {$plain == 0 && [dict size $flops] > 0}] "every flop is a scan flop ([dict size $flops] scan, $plain plain)"

set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend scan_inputs [$bterm getName]
  }
}
set scan_inputs [lsort -dictionary $scan_inputs]
report [expr {[llength $scan_inputs] == 2}] "two scan inputs"
set lengths {}
foreach input $scan_inputs {
  set output [string map {scan_in scan_out} $input]
  set net [[$block findBTerm $input] getNet]
  set length 0
  set roots {}
  set ended ""
  while {$net ne "NULL"} {
    set next NULL
    set targets {}
    foreach load [loads_through_buffers $net] {
      lassign $load kind object
      if {$kind eq "port" && [string match scan_out* [$object getName]]} {
        lappend targets $load
      } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
        lappend targets $load
      }
    }
    if {[llength $targets] != 1} {
      set ended "a branch to [llength $targets] scan inputs"
      break
    }
    lassign [lindex $targets 0] kind target
    if {$kind eq "port"} {
      set ended [$target getName]
      break
    }
    set inst [$target getInst]
    if {[dict get $flops [$inst getName]] ne ""} {
      set ended "loops at [$inst getName]"
      break
    }
    dict set flops [$inst getName] $input
    dict set roots [clock_root [[$inst findITerm CLK] getNet]] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  report [expr {$ended eq $output}] "chain $input runs through $length flops to $output (ends at $ended)"
  report [expr {[dict size $roots] == 1 && [dict keys $roots] ne ""}] "chain $input stays in one clock domain ([dict keys $roots])"
}
set outside 0
dict for {name chain} $flops {
  if {$chain eq ""} {
    incr outside
  }
}
report [expr {$outside == 0}] "every scan flop is on a chain ($outside left out)"

# Scan enable reaches every scan flop through a buffer tree: the port's own
# net feeds a few buffers only, and no scan enable hangs on it directly.
set enable_net [[$block findBTerm scan_en] getNet]
set enabled 0
foreach load [loads_through_buffers $enable_net] {
  lassign $load kind object
  if {$kind eq "pin" && [[$object getMTerm] getName] eq "SE" && [string match SDFH* [[[$object getInst] getMaster] getName]]} {
    incr enabled
  }
}
set root_loads 0
set root_buffers 0
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    incr root_loads
    if {[regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      incr root_buffers
    }
  }
}
set depth 0
set widest 0
set level [list $enable_net]
while {[llength $level]} {
  set next {}
  foreach net $level {
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set level $next
  incr depth
}
report [expr {$enabled == [dict size $flops]}] "scan_en reaches all $enabled scan enables"
report [expr {$root_loads <= 4 && $root_loads == $root_buffers}] \
  "scan_en is buffered as a tree ($root_loads loads on the port's net, $depth levels, at most $widest loads a net)"

# SUPPLIES
# Every supply pin of every instance, macros and taps included, must sit on a
# supply net, or the grid leaves it floating.
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report [expr {[llength $floating] == 0}] "[llength $floating] supply pins are unconnected [lrange $floating 0 4]"

puts "$failures failed"
exit [expr {$failures > 0}]
