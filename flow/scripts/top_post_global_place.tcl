source [file join [file dirname [info script]] scan_stitch.tcl]

# SCAN ENABLE TREE
# Built on the placed flops (top_scan_enable.tcl).
source [file join [file dirname [info script]] top_scan_enable.tcl]
scan_enable_tree

# ESTIMATOR GUIDE
# The estimator's guide holds it together in global placement. It is
# released before legalisation, so that the buffers that repair adds on its
# nets, which belong to no group, may stand among its cells.
set released 0
foreach region [[ord::get_db_block] getRegions] {
  if {[string equal estimator [$region getName]]} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr released
  }
}
puts "estimator guide released: $released"
