set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# PARTITION ORDER
# Partitions go west to east in the order of the FFT bins that they take,
# read from the port bit that drives each partition's in_data[0].
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set first_bin [lindex [[[$inst findITerm "in_data\[0\]"] getNet] getBTerms] 0]
  regexp {\[(\d+)\]} [$first_bin getName] -> bit
  lappend partitions [list $bit $inst]
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set count [llength $partitions]

# ROW OF PARTITIONS
# Partitions sit on a 0.432 um grid in x, the common multiple of the site
# width and the M5 pitch, and on a 2.16 um grid in y, the common multiple of
# the row height and the M4 pitch, so that their pins lie on the top's tracks.
set grid_x [expr {round(0.432 * $dbu)}]
set grid_y [expr {round(2.16 * $dbu)}]
set master [[lindex $partitions 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

set side_band [expr {round($::env(TOP_SIDE_BAND) * $dbu)}]
set channel [expr {double([$core dx] - 2 * $side_band - $count * $width) / ($count - 1)}]
set channel_um [expr {$channel / $dbu}]
if {$channel_um > $::env(TOP_CHANNEL_MAX) || $channel_um < $::env(TOP_CHANNEL_MIN)} {
  error "channel of [format %.2f $channel_um] um lies outside $::env(TOP_CHANNEL_MIN) to $::env(TOP_CHANNEL_MAX) um"
}

set y [expr {[$core yMin] + round($::env(TOP_STRIP_HEIGHT) * $dbu)}]
set y [expr {$grid_y * int(ceil(double($y) / $grid_y))}]
if {$y + $height + round($::env(TOP_PORT_BAND) * $dbu) > [$core yMax]} {
  error "partitions of [expr {double($height) / $dbu}] um do not fit above the strip"
}

set slot 0
foreach inst $partitions {
  set x [expr {[$core xMin] + $side_band + round($slot * ($width + $channel))}]
  set x [expr {$grid_x * int(floor(double($x) / $grid_x))}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr slot
}
puts "partitions: $count of [format %.3f [expr {double($width) / $dbu}]] x [format %.3f [expr {double($height) / $dbu}]] um, channels [format %.2f $channel_um] um"

source [file join [file dirname [info script]] top_pins.tcl]
source [file join [file dirname [info script]] top_regions.tcl]
