# EXTRACTION FOR THE CLOSURE ROUND
# The routed top read from its DEF, with the kit's extraction rules and the
# platform's via resistances, as sign-off extracts it. The router's own
# extraction put about 23% more capacitance on a tone input's net and read
# the tone inputs' hold about 1.3 ps better than this one (run 41's layout).
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef {asap7sc7p5t_DFFHQNH2V2X.lef asap7sc7p5t_DFFHQNV2X.lef asap7sc7p5t_DFFHQNV4X.lef asap7sc7p5t_DFHV2X.lef} {
  read_lef $platform/lef/$lef
}
read_lef $::env(PART_LEF)
read_def $::env(DEF_FILE)

# Via resistances, which the rules file leaves out, in the units of the
# kit's libraries.
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib*]
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
