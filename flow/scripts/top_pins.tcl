set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set step [expr {2 * [[[ord::get_db_tech] findLayer M5] getPitch]}]

# PIN LAYERS
# South and north pins run up M5 and west and east pins along M4, as the
# partitions' own edge pins do. Grouped pins keep two tracks apart.
proc put_pin {name side position} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  switch $side {
    south { set layer M5; set location [list $position [$die yMin]] }
    north { set layer M5; set location [list $position [$die yMax]] }
    west  { set layer M4; set location [list [$die xMin] $position] }
    east  { set layer M4; set location [list [$die xMax] $position] }
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [lmap coordinate $location {expr {double($coordinate) / $dbu}}]
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
set unplaced [lsort -dictionary $unplaced]

# PINS ON PARTITION PINS
# A port wired straight to one partition pin is placed on the die edge that
# faces that pin, level with it. This puts every FFT bin below its partition's
# in_ pin, every IFFT bin above its out_ pin, and the edge bins level with
# the exchange registers of the end partitions.
set grouped {clk rst_n hclk hresetn ahb_* tone_* test_mode scan_*}
foreach name $unplaced {
  set in_group 0
  foreach pattern $grouped {
    if {[string match $pattern $name]} {
      set in_group 1
    }
  }
  if {$in_group} {
    continue
  }
  set net [[$block findBTerm $name] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set iterm [lindex $iterms 0]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set shape [$iterm getBBox]
  set outline [[$iterm getInst] getBBox]
  set gaps [list \
    south [expr {[$shape yMin] - [$outline yMin]}] \
    north [expr {[$outline yMax] - [$shape yMax]}] \
    west [expr {[$shape xMin] - [$outline xMin]}] \
    east [expr {[$outline xMax] - [$shape xMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  if {$side in {south north}} {
    put_pin $name $side [expr {([$shape xMin] + [$shape xMax]) / 2}]
  } else {
    put_pin $name $side [expr {([$shape yMin] + [$shape yMax]) / 2}]
  }
  set placed($name) 1
}

# CLOCKS, RESETS AND REGISTER PORT
# West edge, from the southwest corner upwards, next to the register port.
set position [$core yMin]
foreach pattern {clk rst_n hclk hresetn ahb_h*} {
  foreach name $unplaced {
    if {[string match $pattern $name] && ![info exists placed($name)]} {
      put_pin $name west $position
      set placed($name) 1
      set position [expr {$position + $step}]
    }
  }
}

# TEST PORTS
# South edge at the west end.
set position [$core xMin]
foreach pattern {test_mode scan_en scan_in* scan_out*} {
  foreach name $unplaced {
    if {[string match $pattern $name] && ![info exists placed($name)]} {
      put_pin $name south $position
      set placed($name) 1
      set position [expr {$position + $step}]
    }
  }
}

# TONE TAP AND BLOCK CONTROL
# The tone tap and the FFT controls that every partition and the swap logic
# read sit at the middle of the south edge, below the estimator.
set centre {}
foreach name $unplaced {
  if {![info exists placed($name)] && ([string match tone_* $name] || [string match fft_* $name])} {
    lappend centre $name
  }
}
set position [expr {([$die xMin] + [$die xMax]) / 2 - ([llength $centre] - 1) * $step / 2}]
foreach name $centre {
  put_pin $name south $position
  set placed($name) 1
  set position [expr {$position + $step}]
}

# A port that no rule above placed would be left to chance.
set left {}
foreach name $unplaced {
  if {![info exists placed($name)]} {
    lappend left $name
  }
}
if {[llength $left]} {
  error "no pin rule for: $left"
}
