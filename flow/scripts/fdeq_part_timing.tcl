set platform $::env(PLATFORM_DIR)

# SLOW CORNER
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(PART_ODB)
read_sdc $::env(PART_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M5 -clock M4-M5
estimate_parasitics -placement

# SUMMARY
report_wns -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WORST PATHS
# One line for each of the worst endpoints, with its start point and the
# number of cells between them.
set count $::env(PATH_COUNT)
puts [format "%-8s %-6s %-52s %s" slack cells endpoint startpoint]
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set cells 0
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  puts [format "%-8.1f %-6d %-52s %s" [get_property $path slack] $cells \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}

report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
