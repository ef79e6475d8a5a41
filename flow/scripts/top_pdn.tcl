set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# FLOORPLAN FIGURES
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set first [[lindex $partitions 0] getBBox]
set second [[lindex $partitions 1] getBBox]
set last [[lindex $partitions end] getBBox]
set slice_pitch [expr {double([$last xMin] - [$first xMin]) / ([llength $partitions] - 1) / $dbu}]
set channel_centre [expr {([$first xMax] + [$second xMin]) / 2.0 / $dbu}]
set strip_centre [expr {([$core yMin] + [$first yMin]) / 2.0 / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# TOP GRID
# Cell rails on M1 and M2 in the strip and the channels, M5 straps that
# lift them, and the mesh on M8 and M9 over the whole block, whose M9 straps
# are the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M5 straps come in pairs at a fifth of the slice pitch, phased so that one
# pair runs up the middle of every channel. Rows in the channels have no
# other way to the mesh.
set m5_pitch [expr {round($slice_pitch / 5 * $dbu) / double($dbu)}]
set m5_width 0.12
set m5_gap 1.0
set m5_offset [expr {fmod($channel_centre - $m5_gap / 2 - $m5_width - $core_x, $m5_pitch)}]
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_gap -pitch $m5_pitch -offset $m5_offset

# The rows of the side bands, between the core edge and the end partitions,
# take one pair each.
set band_gap 0.2
set west_band [expr {([$core xMin] + [$first xMin]) / 2.0 / $dbu}]
set east_band [expr {([$last xMax] + [$core xMax]) / 2.0 / $dbu}]
foreach centre [list $west_band $east_band] {
  add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $band_gap -pitch [expr {2 * $slice_pitch}] \
    -offset [expr {$centre - $band_gap / 2 - $m5_width - $core_x}] -number_of_straps 1
}

# One M8 pair is centred in the strip, and the pitch repeats it over the
# partitions. At 5.4 um no cell of the strip is more than 2.7 um of M5
# from an M8 strap of its rail, and the partitions' M5 straps, which carry
# their register files' current, are tapped every 5.4 um. With twice that
# pitch the strip's southern rows and the straps over the register files
# each dropped about 2% of the supply.
set mesh_pitch 5.4
set mesh_width 1.6
set m8_offset [expr {fmod($strip_centre - $mesh_pitch / 4 - $mesh_width / 2 - $core_y, $mesh_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $m8_offset

set pin_pitch 10.8
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $pin_pitch -offset [expr {$pin_pitch / 4}]

# The via arrays above M6 take a wider cut pitch than pdngen's default,
# which breaks the V6 spacing rule between M6 and M7 and the wire rules
# between M8 and M9. The stacks from M5 to M8 keep six rows of cuts, because
# a stack as tall as the 1.6 um M8 strap leaves M6 pads taller than the
# 0.64 um that M6, a horizontal layer, allows (rule M6.W.2).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Stacked vias join each partition's M5 straps to the M8 mesh above it.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fdeq_part
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
