package require json

# INPUTS
foreach name {TOP_ODB TOP_POWER PART_ODB PART_POWER PART_REPORT PART_SCALE IR_DIR IR_LIMIT_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach name {TOP_ODB TOP_POWER PART_ODB PART_POWER PART_REPORT} {
  if {![file readable $::env($name)]} {
    error "$name: cannot read $::env($name)"
  }
}
file mkdir $::env(IR_DIR)

proc read_power {path} {
  set stream [open $path]
  gets $stream header
  if {[lindex [split $header \t] 5] ne "total_w"} {
    error "$path has no total_w column"
  }
  set watts {}
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields 5]
  }
  close $stream
  return $watts
}

# Worst drop over the loads
proc worst_drop {path rail loads} {
  set supply [expr {$rail eq "VDD" ? $::supply : 0.0}]
  set stream [open $path]
  gets $stream
  set worst {}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    if {![dict exists $loads [string map {\\ {}} $name]]} {
      continue
    }
    set drop [expr {abs($supply - $volts)}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $name $x $y]
    }
  }
  close $stream
  if {$worst eq ""} {
    error "$path holds no voltage of a load on $rail"
  }
  return $worst
}

# TOP LAYOUT
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]

# Ohms per square and per cut, the values that the sign-off analysis sets.
# The database holds none.
set resistances {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401 Pad 0.401
  V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
dict for {layer ohms} $resistances {
  [$tech findLayer $layer] setResistance $ohms
}

# SUPPLIES
# The M9 straps are the block's supply pins and are held at the supply, as in
# sign-off. A pin on any other layer would be a source there too, so it stops
# the check instead.
set supply 0.7  ;# typical corner, as in the power tables
set rails {VDD VSS}
foreach rail $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    error "the top has no net $rail"
  }
  set pin_count 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          error "$rail has a pin on [[$box getTechLayer] getName]; only M9 pins are expected"
        }
        incr pin_count
      }
    }
  }
  if {$pin_count == 0} {
    error "$rail has no pin to feed it"
  }
  set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
}

# TOP CELL POWER
set top_watts [read_power $::env(TOP_POWER)]
set partitions {}
set loads {}
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend partitions $inst
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set loads $name 1
      break
    }
  }
  if {[dict exists $top_watts $name]} {
    incr matched
    set watts [dict get $top_watts $name]
    if {$watts > 0} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
  }
}
if {$matched != [dict size $top_watts]} {
  error "[expr {[dict size $top_watts] - $matched}] instances of $::env(TOP_POWER) are not in the layout"
}
if {![llength $partitions]} {
  error "the top holds no partition"
}

# PARTITION POWER
# The partition's sign-off total is its power table plus a fixed figure per
# register file, so what the table lacks is put on the register files.
set stream [open $::env(PART_REPORT)]
set report [json::json2dict [read $stream]]
close $stream
if {![dict exists $report figures power_mw]} {
  error "$::env(PART_REPORT) gives no power_mw"
}
set part_power [expr {[dict get $report figures power_mw] * 1e-3 * $::env(PART_SCALE)}]
puts [format "partition power %.3f mW each, %d partitions" [expr {$part_power * 1e3}] [llength $partitions]]

# LUMPED MODEL
foreach part $partitions {
  set_pdnsim_inst_power -inst [$part getName] -power $part_power
}
foreach rail $rails {
  analyze_power_grid -net $rail -voltage_file $::env(IR_DIR)/lumped_$rail.csv
  set lumped($rail) [worst_drop $::env(IR_DIR)/lumped_$rail.csv $rail $loads]
}

# PARTITION POWER MAP
# Cells draw from the partition's M2 rails, and each rail meets every M5
# strap through a via stack. So a cell's power goes to the straps either side
# of it, shared in inverse proportion to distance, at the height of its
# nearest rail. A cell that a strap crosses, such as a register file, draws
# evenly from each strap over it at every rail height within it.
set part_master [[lindex $partitions 0] getMaster]
set part_db [odb::dbDatabase_create]
odb::read_db $part_db $::env(PART_ODB)
set part_block [[$part_db getChip] getBlock]
if {[$part_block getName] ne [$part_master getName]} {
  error "$::env(PART_ODB) holds [$part_block getName], not [$part_master getName]"
}
set die [$part_block getDieArea]
if {[$die dx] != [$part_master getWidth] || [$die dy] != [$part_master getHeight]} {
  error "$::env(PART_ODB) does not match the size of [$part_master getName] in the top"
}

# STRAPS AND RAILS
set pad_size {}
foreach rail $rails {
  set straps($rail) {}
  foreach mpin [[$part_master findMTerm $rail] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $m5} {
        error "[$part_master getName] has a $rail pin on [[$shape getTechLayer] getName]; its straps are expected on M5"
      }
      lappend straps($rail) [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set pad_size [expr {$pad_size eq "" ? [$shape getDX] : min($pad_size, [$shape getDX])}]
    }
  }
  set straps($rail) [lsort -integer -index 0 $straps($rail)]

  set heights($rail) {}
  foreach wire [[$part_block findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
        lappend heights($rail) [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set heights($rail) [lsort -integer -unique $heights($rail)]
  if {![llength $straps($rail)] || ![llength $heights($rail)]} {
    error "the partition has no $rail straps or no $rail rails"
  }
}

proc nearest_rail {heights y} {
  set index [lsearch -integer -sorted -bisect $heights $y]
  if {$index < 0} {
    return 0
  }
  if {$index + 1 < [llength $heights] && [lindex $heights $index+1] - $y < $y - [lindex $heights $index]} {
    incr index
  }
  return $index
}

# CELL POWER
set part_watts [read_power $::env(PART_POWER)]
set table_total 0.0
set register_files {}
foreach inst [$part_block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $part_watts $name]} {
    error "$name of the partition is not in $::env(PART_POWER)"
  }
  set table_total [expr {$table_total + [dict get $part_watts $name]}]
  if {[[$inst getMaster] isBlock]} {
    lappend register_files $name
  }
}
set rest [expr {[dict get $report figures power_mw] * 1e-3 - $table_total}]
if {$rest < -1e-9 || ($rest > 1e-9 && ![llength $register_files])} {
  error [format "the partition's table sums to %.4f mW, and its report gives %.4f mW" \
    [expr {$table_total * 1e3}] [dict get $report figures power_mw]]
}
foreach name $register_files {
  dict set part_watts $name [expr {[dict get $part_watts $name] + $rest / [llength $register_files]}]
}

# CELLS ONTO STRAP POINTS
foreach inst [$part_block getInsts] {
  set watts [dict get $part_watts [string map {\\ {}} [$inst getName]]]
  if {$watts <= 0} {
    continue
  }
  set box [$inst getBBox]
  set x_centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set y_centre [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach rail $rails {
    set under {}
    set left -1
    set right -1
    for {set index 0} {$index < [llength $straps($rail)]} {incr index} {
      set centre [lindex $straps($rail) $index 0]
      if {$centre >= [$box xMin] && $centre <= [$box xMax]} {
        lappend under $index
      } elseif {$centre < $x_centre} {
        set left $index
      } elseif {$right < 0} {
        set right $index
      }
    }

    set shares {}
    if {[llength $under]} {
      set first [expr {[lsearch -integer -sorted -bisect $heights($rail) [expr {[$box yMin] - 1}]] + 1}]
      set last [lsearch -integer -sorted -bisect $heights($rail) [$box yMax]]
      if {$last < $first} {
        set first [nearest_rail $heights($rail) $y_centre]
        set last $first
      }
      foreach index $under {
        for {set point $first} {$point <= $last} {incr point} {
          lappend shares $index $point 1.0
        }
      }
    } else {
      set point [nearest_rail $heights($rail) $y_centre]
      set near [lmap index [list $left $right] {if {$index < 0} continue; set index}]
      set distance [lmap index $near {expr {abs($x_centre - [lindex $straps($rail) $index 0])}}]
      foreach index $near other [lreverse $distance] {
        set weight [expr {[llength $near] == 1 ? 1.0 : $other / double([tcl::mathop::+ {*}$distance])}]
        lappend shares $index $point $weight
      }
    }

    set total [tcl::mathop::+ {*}[lmap {index point weight} $shares {set weight}]]
    foreach {index point weight} $shares {
      set key $rail,$index,$point
      if {![info exists map($key)]} {
        set map($key) 0.0
      }
      set map($key) [expr {$map($key) + $watts * $weight / $total}]
    }
  }
}
odb::dbDatabase_destroy $part_db

# LOAD MASTERS
# The timer knows only masters read from LEF, and the solver asks it about
# every instance, so the loads' masters are written out and read back.
set lef_path $::env(IR_DIR)/strap_loads.lef
set lef [open $lef_path w]
set size [expr {double($pad_size) / $dbu}]
puts $lef "VERSION 5.8 ;"
foreach rail $rails use {POWER GROUND} {
  puts $lef "MACRO strap_load_$rail\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $size BY $size ;"
  puts $lef "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;\n        RECT 0 0 $size $size ;"
  puts $lef "    END\n  END $rail\nEND strap_load_$rail"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $lef_path
foreach rail $rails {
  set load_master($rail) [[ord::get_db] findMaster strap_load_$rail]
}

# SPREAD MODEL
# Each partition leaves the supply nets, its straps join the top's wires, and
# a load at every strap point draws the map's share of its power. The
# partitions are disconnected rather than deleted, because a deleted
# instance's slot is reused and would keep the power set on it above.
foreach rail $rails {
  set map_total($rail) [tcl::mathop::+ {*}[lmap key [array names map $rail,*] {set map($key)}]]
}
set load_count 0
foreach part $partitions {
  if {[$part getMaster] ne $part_master || [$part getOrient] ne "R0"} {
    error "[$part getName] is not an R0 [$part_master getName], which is all the power map is drawn for"
  }
  lassign [$part getLocation] part_x part_y
  foreach rail $rails {
    set net [$block findNet $rail]
    [$part findITerm $rail] disconnect
    set wire [odb::dbSWire_create $net ROUTED]
    foreach strap $straps($rail) {
      lassign $strap centre x_min y_min x_max y_max
      odb::dbSBox_create $wire $m5 [expr {$part_x + $x_min}] [expr {$part_y + $y_min}] \
        [expr {$part_x + $x_max}] [expr {$part_y + $y_max}] STRIPE
    }
    foreach key [array names map $rail,*] {
      lassign [split $key ,] - index point
      set centre [lindex $straps($rail) $index 0]
      set height [lindex $heights($rail) $point]
      set load [odb::dbInst_create $block $load_master($rail) "[$part getName]_${rail}_strap${index}_rail${point}"]
      $load setLocation [expr {$part_x + $centre - $pad_size / 2}] [expr {$part_y + $height - $pad_size / 2}]
      $load setPlacementStatus FIRM
      [$load findITerm $rail] connect $net
      set_pdnsim_inst_power -inst [$load getName] -power [expr {$part_power * $map($key) / $map_total($rail)}]
      dict set loads [$load getName] 1
      incr load_count
    }
  }
}
puts "spread each partition over [expr {$load_count / [llength $partitions]}] strap points"

# The solvers would otherwise keep the network of the lumped model.
psm::clear_solvers
foreach rail $rails {
  analyze_power_grid -net $rail -voltage_file $::env(IR_DIR)/spread_$rail.csv
  set spread($rail) [worst_drop $::env(IR_DIR)/spread_$rail.csv $rail $loads]
}

# RESULT
set limit $::env(IR_LIMIT_PCT)
set failed 0
puts [format "%-8s%-6s%10s%9s%10s  %s" model rail "drop mV" "drop %" "limit %" "worst at"]
foreach rail $rails {
  foreach model {lumped spread} {
    lassign [set ${model}($rail)] drop name x y
    set share [expr {100.0 * $drop / $supply}]
    set verdict ""
    set bound -
    if {$model eq "spread"} {
      set bound $limit
      set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        set failed 1
      }
    }
    puts [string trimright [format "%-8s%-6s%10.2f%9.3f%10s  %s (%s, %s) %s" \
      $model $rail [expr {$drop * 1e3}] $share $bound $name $x $y $verdict]]
  }
}
if {$failed} {
  puts "FAIL static IR drop of the top with the partitions' current spread over their straps, over $limit % on a rail"
  exit 1
}
puts "PASS static IR drop of the top with the partitions' current spread over their straps, at most $limit % per rail"
