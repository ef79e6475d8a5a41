# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows. The M5 straps are the partition's supply pins:
# the top lands on them with stacked vias from its M8 and M9 mesh, so the
# partition has no ring and nothing above M5.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# A VDD and VSS pair every 4.8 um (100 M5 tracks) keeps each row within
# 2.4 um of a strap and crosses every 8.36 um macro at least once, wherever
# it stands. The offset and the 0.072 um gap put both straps' centres on M5
# tracks, so that they take no more tracks than their width.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m5 [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] track_origin track_count track_step
set core_left [[$block getCoreArea] xMin]
set strap_width 0.12
set first_centre [expr {$track_origin + int(ceil(($core_left + 0.06 * $dbu - $track_origin) / double($track_step))) * $track_step}]
set strap_offset [expr {($first_centre - $core_left) / double($dbu) - $strap_width / 2}]
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch 4.8 -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# REGISTER FILES
# The macros' supply pins are M4 bars across their full width. The core's
# M5 straps pass over them and drop onto each bar.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid register_files -layers {M4 M5}
