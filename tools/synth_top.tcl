set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The partition's timing view of the slow corner comes last, as a macro's must.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
read_liberty $::env(PART_LIB)

set_dont_use $::env(TOP_DONT_USE)

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PART_LEF)
flow_source $platform/setRC.tcl

# DESIGN
# The partition stays a box, hardened on its own. The estimator, the
# register port and the crossings are flattened into the top.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules are kept only so that every cell of the flat netlist carries its
# module path, which the floorplan's placement guides query. Logic is still
# optimised across their borders.
set_keep_hierarchy -all -across

read_rtl -top fdeq_top -blackbox fdeq_part {*}$::env(VERILOG_FILES)
link_design
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L"]

# BUILD
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 -format end > $out/paths.txt
report_checks > $out/worst_path.txt

# COUNTS
# The partitions' timing views make them registers to the timer, so they are
# counted apart.
set partitions [get_cells -filter "ref_name == fdeq_part" *]
set counts [open $out/counts.txt w]
puts $counts "cells_top [expr {[llength [get_cells *]] - [llength $partitions]}]"
puts $counts "partitions [llength $partitions]"
foreach clock {clk hclk} {
  set registers [get_cells -filter "ref_name != fdeq_part" [all_registers -clock $clock -cells]]
  puts $counts "registers_$clock [llength $registers]"
}
puts $counts "worst_slack_ps [format %.1f [worst_slack -max]]"
close $counts

write_netlist -flat -paths $out/fdeq_top.v
