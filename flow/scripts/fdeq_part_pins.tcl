set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / $dbu}]
set die_right [expr {[$die xMax] / $dbu}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)

# Ports whose names match the patterns, buses in bit order.
proc ports_in_order {block patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# First track at or after a position, on the layer's own direction.
proc track_after {block layer position} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [$block getDefUnits]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {int(ceil(($position * $dbu - $origin) / double($step)))}]
  expr {($origin + $index * $step) / double($dbu)}
}

set track [expr {[[[ord::get_db_tech] findLayer M5] getPitchX] / $dbu}]

# MACRO COLUMNS
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set centre_left $core_left
set centre_right $core_right
set band_top 0
foreach box $macro_boxes {
  set left [expr {[$box xMin] / $dbu}]
  set right [expr {[$box xMax] / $dbu}]
  if {$left < ($core_left + $core_right) / 2} {
    set centre_left [expr {max($centre_left, $right + $halo)}]
  } else {
    set centre_right [expr {min($centre_right, $left - $halo)}]
  }
  set band_top [expr {max($band_top, [$box yMax] / $dbu)}]
}

# INPUT BINS AND CLOCK
# The bins enter under the column between the macros, in bit order, where
# the input register and the buffer write logic sit. The clock pin takes the
# slot at the middle of the south edge.
set inputs [ports_in_order $block {in_valid in_data*}]
set middle [expr {[llength $inputs] / 2}]
set south [linsert $inputs $middle clk]
set slots [llength $south]
set pitch [expr {floor(($centre_right - $centre_left) / $slots / $track) * $track}]
if {$pitch < 4 * $track} {
  utl::error FLW 10 "the column between the macros holds $slots pins at less than four tracks"
}
set clock_x [track_after $block M5 [expr {($core_left + $core_right) / 2}]]
set first_x [expr {$clock_x - $middle * $pitch}]

set column 0
foreach name $south {
  set x [expr {$first_x + $column * $pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  dict set input_x $name $x
  incr column
}

# OUTPUT BINS
# Each output bit leaves the north edge straight above its input bit.
foreach name [ports_in_order $block {out_valid out_data*}] {
  regsub {^out_} $name in_ twin
  place_pin -pin_name $name -layer M5 -location [list [dict get $input_x $twin] $die_top] -force_to_die_boundary
}

# TAPS, CONFIGURATION, STATUS AND TEST
# West of the bins come the broadcast taps, east of them the configuration,
# status, reset and test pins, each group spread evenly over its stretch.
proc spread {block track names from to} {
  set count [llength $names]
  set pitch [expr {floor(($to - $from) / $count / $track) * $track}]
  if {$pitch < 3 * $track} {
    utl::error FLW 11 "$count pins do not fit between $from and $to um"
  }
  set x [track_after $block M5 [expr {$from + $pitch / 2}]]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

spread $block $track [ports_in_order $block {tap_up* tap_lo*}] $core_left [expr {$first_x - $pitch / 2}]
spread $block $track [ports_in_order $block {rst_n cfg_* stat_* test_mode scan_en scan_in* scan_out*}] \
  [expr {$first_x + ($slots - 0.5) * $pitch}] $core_right

# NEIGHBOUR BINS
# The exchange and neighbour registers sit just above the macro rows, so the
# neighbour pins start one micron above the macros' halo, two tracks apart.
set neighbour_pitch [expr {2 * [[[ord::get_db_tech] findLayer M4] getPitchY] / $dbu}]
set pins_bottom [track_after $block M4 [expr {$band_top + $halo + 1.0}]]
foreach {side x patterns} [list west 0 {west_in* west_out*} east $die_right {east_in* east_out*}] {
  set y $pins_bottom
  foreach name [ports_in_order $block $patterns] {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $neighbour_pitch}]
  }
}
set pins_top $y

# NEIGHBOUR REGISTERS
# The exchange registers that drive the neighbour outputs, the neighbour
# registers that capture the inputs, and the local delay stages beside them
# are held to a band at the pins' height. The placer keeps all other cells
# out of such a band, so it spans the pins and no more.
proc port_registers {block patterns} {
  set registers {}
  set seen {}
  foreach name [ports_in_order $block $patterns] {
    set nets [list [[$block findBTerm $name] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|DFF)} $master]} {
          lappend registers $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
          # Follow buffers and inverters away from the port.
          foreach other [$inst getITerms] {
            if {$other ne $iterm && [[$other getMTerm] getSigType] eq "SIGNAL"} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
  lsort -unique $registers
}

set registers [port_registers $block {west_* east_*}]
if {![llength $registers]} {
  utl::error FLW 12 "no register drives or captures the neighbour ports"
}
set region [odb::dbRegion_create $block neighbour_registers]
$region setRegionType INCLUSIVE
set region_bottom [expr {$pins_bottom - 0.5}]
set region_top [expr {$pins_top + 0.5}]
odb::dbBox_create $region [$core xMin] [expr {round($region_bottom * $dbu)}] [$core xMax] [expr {round($region_top * $dbu)}]
set group [odb::dbGroup_create $region neighbour_registers]
foreach inst $registers {
  $group addInst $inst
}
puts [format "neighbour registers: %d held between %.2f and %.2f um" [llength $registers] $region_bottom $region_top]
