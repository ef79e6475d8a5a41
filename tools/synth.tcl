set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# LVT comes first, because the first library sets the units and the flops
# and clock buffers are LVT. The register file's view comes last.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# DFFHQx4 has no scan twin, and the RVT and SLVT flops are barred. Every flop
# then maps to an LVT DFFHQN, which the floorplan step swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# DESIGN
# Registers keep their names and polarity, so that the RTL checks and the
# equivalence check can pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SPAN comes from the package unless the run names it.
set parameters {}
if {[info exists ::env(SPAN)] && $::env(SPAN) ne ""} {
  set parameters [list -parameter SPAN=$::env(SPAN)]
}
read_rtl -top $::env(DESIGN_NAME) {*}$parameters {*}$::env(VERILOG_FILES)
link_design
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The clock gates are instantiated through their wrapper and must stay as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L"]

# BUILD
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
write_netlist $out/$::env(DESIGN_NAME).v
