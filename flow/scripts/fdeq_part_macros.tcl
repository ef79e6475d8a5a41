set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]

# Macro origins sit on a common multiple of the row height and of the M4
# pitch, so that every macro pin lies on an M4 track and the rows beside the
# macros stay whole.
set row_dbu [$site getHeight]
set pitch_dbu [[[ord::get_db_tech] findLayer M4] getPitchY]
set a $row_dbu
set b $pitch_dbu
while {$b} {
  lassign [list $b [expr {$a % $b}]] a b
}
set row_step [expr {$row_dbu * $pitch_dbu / $a / double($dbu)}]

# MACROS BY BANK AND HALF
# Bank 0 stands in the west column and bank 1 in the east column. The low
# halves form the lower row, so that each bank pair meets across the bank mux.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {b([01])_(lo|hi)} [$inst getName] -> bank half]} {
      utl::error FLW 1 "[$inst getName] is no buffer bank macro"
    }
    dict set macros $bank $half $inst
  }
}
if {[llength [dict keys $macros]] != 2} {
  utl::error FLW 2 "expected two banks of buffer macros, found [dict keys $macros]"
}

set sample [dict get $macros 0 lo]
set macro_width [expr {[[$sample getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$sample getMaster] getHeight] / double($dbu)}]

# ROWS
# The lower row starts just above the input register and the buffer write
# logic, at about 6% of the core height. The upper row leaves a gap for the
# M2 and M4 wires that cross the slice between the two rows.
proc on_step {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}
set lower_y [on_step [expr {$core_bottom + 0.06 * $core_height}] $row_step]
set upper_y [on_step [expr {$lower_y + $macro_height + 2.0}] $row_step]

# COLUMNS
# Both columns stand flush with the core edges, because rows narrower than
# 14 um beside a macro get no taps. The pin edge (west in the LEF) faces the
# centre, so the west column is mirrored.
set west_x $core_left
set east_x [expr {$core_left + floor(($core_right - $macro_width - $core_left) / $site_width) * $site_width}]

# PLACEMENT
set halo [expr {$::env(MACRO_ROWS_HALO_X)}]
foreach {bank half x y orient} [list \
    0 lo $west_x $lower_y MY \
    0 hi $west_x $upper_y MY \
    1 lo $east_x $lower_y R0 \
    1 hi $east_x $upper_y R0] {
  set inst [dict get $macros $bank $half]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  puts [format "macro %-28s %s at %.3f %.3f" [$inst getName] $orient $x $y]
}
