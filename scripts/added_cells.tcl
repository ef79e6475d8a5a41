proc stop {message} {
  puts "error: $message"
  exit 1
}

foreach variable {ADDED_CELLS_DB ADDED_CELLS_NETLIST ADDED_CELLS_REGIONS ADDED_CELLS_GROUPS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
}
foreach variable {ADDED_CELLS_DB ADDED_CELLS_NETLIST} {
  if {![file isfile $::env($variable)]} {
    stop "$variable names no file: $::env($variable)"
  }
}
set expected [expr {[info exists ::env(ADDED_CELLS_EXPECT)] ? $::env(ADDED_CELLS_EXPECT) : ""}]
if {$expected ne "" && ![string is integer -strict $expected]} {
  stop "ADDED_CELLS_EXPECT must be a cell count, not '$expected'"
}

# Global placement leaves cells over the partitions until legalization, so
# its databases are read with ADDED_CELLS_GLOBAL_PLACEMENT = 1, which counts
# those cells apart. In any later database such a cell is an error.
set overlap_allowed [expr {[info exists ::env(ADDED_CELLS_GLOBAL_PLACEMENT)] && $::env(ADDED_CELLS_GLOBAL_PLACEMENT) eq "1"}]

read_db $::env(ADDED_CELLS_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(ADDED_CELLS_DB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED NAMES
# The database escapes the brackets of a name and the netlist writes it as
# an escaped identifier, so both are compared without backslashes.
set netlist [open $::env(ADDED_CELLS_NETLIST)]
set synthesized {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> name]} {
    dict set synthesized [string map {\\ {}} $name] 1
  }
}
close $netlist
if {![dict size $synthesized]} {
  stop "no instance found in $::env(ADDED_CELLS_NETLIST)"
}

# PARTITIONS
# The partitions stand in one row, u_part0 at the west end, and the regions
# are bounded by their placed boxes.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      stop "partition [$inst getName] is not placed"
    }
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $partitions] < 2} {
  stop "[llength $partitions] partitions in the database, at least two are needed"
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set row_bottom [[[lindex $partitions 0] getBBox] yMin]
set row_top [[[lindex $partitions 0] getBBox] yMax]
set edges {}
set slot 0
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$inst getName] ne "u_part$slot"} {
    stop "partition [$inst getName] stands in slot $slot, where u_part$slot belongs"
  }
  if {[$box yMin] != $row_bottom || [$box yMax] != $row_top} {
    stop "partition [$inst getName] is out of the row from y = [expr {double($row_bottom) / $dbu}] um"
  }
  if {[llength $edges] && [$box xMin] <= [lindex $edges end]} {
    stop "partition [$inst getName] overlaps its western neighbour"
  }
  lappend edges [$box xMin] [$box xMax]
  incr slot
}
puts [format "partitions: %d in a row from y = %.3f to %.3f um" [llength $partitions] [expr {double($row_bottom) / $dbu}] [expr {double($row_top) / $dbu}]]

# REGIONS
# A cell belongs to the region that holds its centre. Channel p lies
# between u_part<p> and the next partition.
set regions {unplaced strip west}
for {set channel 0} {$channel < [llength $partitions] - 1} {incr channel} {
  lappend regions channel$channel
}
lappend regions east north
if {$overlap_allowed} {
  lappend regions {over partitions}
}

proc region_of {inst} {
  global row_bottom row_top edges overlap_allowed
  if {![$inst isPlaced]} {
    return unplaced
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {$y < $row_bottom} {
    return strip
  }
  if {$y >= $row_top} {
    return north
  }
  if {$x < [lindex $edges 0]} {
    return west
  }
  if {$x >= [lindex $edges end]} {
    return east
  }
  for {set index 1} {$index < [llength $edges] - 1} {incr index 2} {
    if {$x >= [lindex $edges $index] && $x < [lindex $edges $index+1]} {
      return channel[expr {$index / 2}]
    }
  }
  if {$overlap_allowed} {
    return {over partitions}
  }
  return ""
}

# CLASSES
# Names as the flow's repair and tree commands and the project's scripts
# give them. Synthesized names are looked up first, so that a flop rebuilt
# by the scan swap under its own name stays synthesized logic. Rebuffers
# come from two stages, because the repair inside timing-driven global
# placement and setup repair use the same name.
set classes {
  {port buffers}       {^input[0-9]+$ ^output[0-9]+$ ^port_buffer[0-9]*$ ^scan_(in|out)[0-9]+_buffer$}
  {hold buffers}       {^hold[0-9]+$}
  {rebuffers}          {^rebuffer[0-9]+$}
  {restructured logic} {^remap[0-9]+$ ^split[0-9]+$ ^clone[0-9]+$}
  {design repair}      {^load_slew[0-9]+$ ^max_length[0-9]+$ ^wire[0-9]+$}
  {clock tree}         {^clkbuf_}
  {clock trunk}        {^clk_trunk_ ^clk_tree_[01]+$ ^clk_own_tap$}
  {clock balance}      {^clk_own_delay[0-9]*$}
  {valid tree}         {^valid_tree(_[01]+)?$}
  {broadcast trees}    {^broadcast_}
  {scan enable tree}   {^scan_enable_tree_}
}
set class_names [concat {{synthesized logic} {tie cells}} [dict keys $classes]]

proc class_of {inst} {
  global synthesized classes
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $synthesized $name]} {
    return "synthesized logic"
  }
  set master [$inst getMaster]
  if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW} || [regexp {^TIE(HI|LO)} [$master getName]]} {
    return "tie cells"
  }
  dict for {class patterns} $classes {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        return $class
      }
    }
  }
  return ""
}

# PHYSICAL CELLS
# Fill, decap, tap and end cap cells carry no logic and are left out.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
  ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set own {}
set left_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in $physical_types || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    dict incr left_out [$master getName]
    continue
  }
  lappend own $inst
}
foreach master [lsort [dict keys $left_out]] {
  puts "left out: $master [dict get $left_out $master]"
}

# NET GROUPS
# A cell is charged to the group of the pins that it drives, looking
# forward through added buffers and inverters to the first synthesized
# cell, partition pin or port. A repeater that drives only plain logic is
# charged to the pin at the root of its chain instead.
set groups {clock fft ifft edge tap configuration tone {register port} scan logic}

proc port_group {name} {
  foreach {pattern group} {
    {^(clk|hclk)$} clock
    {^(fft_valid|fft_swap|fft_data)} fft
    {^ifft_} ifft
    {^edge_} edge
    {^tone_} tone
    {^(ahb_|hresetn$)} {register port}
    {^(scan_|test_mode$)} scan
  } {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return logic
}

proc pin_group {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    foreach {pattern group} {
      {^clk$} clock
      {^(in_data|in_valid)} fft
      {^(out_data|out_valid)} ifft
      {^(west_|east_)} edge
      {^tap_} tap
      {^(cfg_|stat_|rst_n$)} configuration
      {^(scan_|test_mode$)} scan
    } {
      if {[regexp $pattern $pin]} {
        return $group
      }
    }
    return logic
  }
  if {$pin in {SI SE}} {
    return scan
  }
  if {$pin eq "CLK" || [[$iterm getNet] getSigType] eq "CLOCK"} {
    return clock
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {pattern group} {
    {^g_link\[} edge
    {^u_est\.broadcast\[} tap
    {^(part_|u_cfg_dsp\.)} configuration
    {^u_est\.tone_s} tone
    {^(u_reg_slave\.|u_snapshot_)} {register port}
  } {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return logic
}

proc signal_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {($output ? [$iterm isOutputSignal] : [$iterm isInputSignal]) && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Groups of the pins that a net reaches through repeaters.
proc reached {net} {
  global reached_memo repeaters
  if {$net eq "NULL"} {
    return {}
  }
  if {[dict exists $reached_memo $net]} {
    return [dict get $reached_memo $net]
  }
  dict set reached_memo $net {}
  set found {}
  if {[$net getSigType] eq "CLOCK"} {
    lappend found clock
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [port_group [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $repeaters $inst]} {
      lappend found {*}[reached [signal_net $inst 1]]
    } else {
      lappend found [pin_group $iterm]
    }
  }
  set found [lsort -unique $found]
  dict set reached_memo $net $found
  return $found
}

# Group of the pin that drives a net, looking back through repeaters.
proc root_of {net} {
  global repeaters
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [port_group [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return logic
    }
    set inst [$driver getInst]
    if {![dict exists $repeaters $inst]} {
      return [pin_group $driver]
    }
    set net [signal_net $inst 0]
  }
  return logic
}

proc group_of {inst} {
  global groups repeaters
  set found [reached [signal_net $inst 1]]
  foreach group [lrange $groups 0 end-2] {
    if {$group in $found} {
      return $group
    }
  }
  if {$found eq "scan"} {
    return scan
  }
  if {[dict exists $repeaters $inst]} {
    return [root_of [signal_net $inst 0]]
  }
  return logic
}

# TABLES
set region_table {}
set group_table {}
set class_by_inst {}
set repeaters {}
foreach inst $own {
  set class [class_of $inst]
  if {$class eq ""} {
    stop "[$inst getName] ([[$inst getMaster] getName]) matches no class"
  }
  set region [region_of $inst]
  if {$region eq ""} {
    set box [$inst getBBox]
    stop [format "%s at (%.3f, %.3f) um lies in no region" [$inst getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
  dict incr region_table "$class,$region"
  dict set class_by_inst $inst $class
  if {$class eq "synthesized logic"} {
    continue
  }
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  if {$inputs == 1 && $outputs == 1} {
    dict set repeaters $inst 1
  }
}
set reached_memo {}
foreach inst $own {
  dict incr group_table "[dict get $class_by_inst $inst],[group_of $inst]"
}

proc write_table {path rows columns counts} {
  set file [open $path w]
  puts $file [join [concat class $columns total] \t]
  puts [join [concat class $columns total] \t]
  set sum 0
  set column_sums {}
  foreach row $rows {
    set line [list $row]
    set row_sum 0
    foreach column $columns {
      set number [expr {[dict exists $counts "$row,$column"] ? [dict get $counts "$row,$column"] : 0}]
      lappend line $number
      incr row_sum $number
      dict incr column_sums $column $number
    }
    lappend line $row_sum
    incr sum $row_sum
    puts $file [join $line \t]
    puts [join $line \t]
  }
  set line [concat total [lmap column $columns {dict get $column_sums $column}] $sum]
  puts $file [join $line \t]
  puts [join $line \t]
  close $file
  return $sum
}

# The count of the top's own cells is taken apart from the tables, so that
# a cell lost or counted twice shows.
set own_count [llength $own]
set region_sum [write_table $::env(ADDED_CELLS_REGIONS) $class_names $regions $region_table]
set group_sum [write_table $::env(ADDED_CELLS_GROUPS) $class_names $groups $group_table]
if {$region_sum != $own_count || $group_sum != $own_count} {
  stop "the tables hold $region_sum and $group_sum cells, the database $own_count of the top's own"
}
if {$expected ne "" && $own_count != $expected} {
  stop "the database holds $own_count of the top's own cells, $expected were expected"
}
puts "own cells: $own_count"
