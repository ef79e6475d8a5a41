set platform $::env(PLATFORM_DIR)

if {![info exists ::env(VIEW_CORNER)]} {
  # ABSTRACT
  read_db $::env(PART_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/fdeq_part.lef
} else {
  # LIBRARIES OF ONE CORNER
  # Each view is written in a session of its own, because with several
  # corners loaded every view takes the slow corner's clock-to-output.
  set corner $::env(VIEW_CORNER)
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    # The releases are the flow's. The kit ships a second SIMPLE RVT FF
    # release, which a wildcard would also read.
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
      if {[llength $library] != 1} {
        error "expected one $group $vt $process library of release $release, found [llength $library]"
      }
      read_liberty $library
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

  # TIMING MODEL
  # The routed partition with its extracted wires and its own clock tree.
  read_db $::env(PART_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(PART_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(PART_SPEF)
  report_parasitic_annotation

  # MEAN REGISTER LATENCY
  # The top delays its own registers' tree to this figure.
  set latency_file [open $::env(VIEW_DIR)/fdeq_part_clock_$corner.txt w]
  puts $latency_file [format %.1f [mean_clock_arrival clk]]
  close $latency_file
  write_timing_model -library_name fdeq_part_$corner $::env(VIEW_DIR)/fdeq_part_$corner.lib
}
