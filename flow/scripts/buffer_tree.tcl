# BUFFERS PLACED BY SCRIPT
# Buffers of the trees are placed FIRM at their computed spots, each clear
# of the taps, the partitions and the buffers placed before it.
proc tree_setup {master_name} {
  set block [ord::get_db_block]
  set ::tree_master [[ord::get_db] findMaster $master_name]
  set ::tree_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set ::tree_obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      lappend ::tree_obstacles [$inst getBBox]
    }
  }
}

proc overlaps {box xmin ymin xmax ymax} {
  expr {[$box xMin] < $xmax && [$box xMax] > $xmin && [$box yMin] < $ymax && [$box yMax] > $ymin}
}

# Nearest free spot on the row at y, searching east and west of x by sites.
proc free_spot {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [$::tree_master getWidth]
  set height [$::tree_master getHeight]
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set x [expr {[$core xMin] + $::tree_site_width * round(double($x - [$core xMin]) / $::tree_site_width)}]
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$x + $step * $::tree_site_width}] [expr {$x - $step * $::tree_site_width}]] {
      set clear 1
      foreach box $::tree_obstacles {
        if {[overlaps $box $candidate $y [expr {$candidate + $width}] [expr {$y + $height}]]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "no free spot for a buffer near [expr {double($x) / [$block getDbUnitsPerMicron]}] um"
}

proc add_buffer {name x row input_net type} {
  set block [ord::get_db_block]
  set y [[$row getBBox] yMin]
  set x [free_spot $x $y]
  set inst [odb::dbInst_create $block $::tree_master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::tree_obstacles [$inst getBBox]
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType $type
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Each level halves the pins, given as {x y iterm}, and drives them from the
# middle of its half, so every pin sees the same wire length and the same
# number of buffers.
proc branch {name pins input_net row type} {
  set x [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2}]
  set net [add_buffer $name $x $row $input_net $type]
  if {[llength $pins] == 1} {
    [lindex $pins 0 2] connect $net
    return
  }
  set half [expr {[llength $pins] / 2}]
  branch ${name}0 [lrange $pins 0 [expr {$half - 1}]] $net $row $type
  branch ${name}1 [lrange $pins $half end] $net $row $type
}

# Rows that span the whole core and end below y, lowest first.
proc full_rows_below {y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == [$core xMin] && [$box xMax] == [$core xMax] && [$box yMax] <= $y} {
      lappend rows [list [$box yMin] $row]
    }
  }
  lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}
}

# Pins as {x y iterm}, west to east.
proc pin_places {iterms} {
  set pins {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $iterm]
  }
  set pins [lsort -integer -index 0 $pins]
  set count [llength $pins]
  if {$count < 2 || ($count & ($count - 1))} {
    error "a balanced tree needs a power of two of pins, not $count"
  }
  return $pins
}
