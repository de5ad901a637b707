# Parasitics of a routed DEF by the platform's extraction rules, in
# OpenROAD, as the sign-off extracts them: the LEFs and the DEF are read
# afresh, the cut layers get the platform's via resistances and the one rule
# set of the kit gives the corner. The hand-off SPEF and the ECO stage's
# timing both come from here.
#   LAYOUT_DESIGN  routed DEF
#   EXTRACT_SPEF   SPEF to write
set platform $::env(FLOW_HOME)/platforms/asap7

# one library for the units
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_2*.lib*]] 0]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DESIGN)

# via resistances of the platform, which its technology LEF lacks
set ::env(PLATFORM_DIR) $platform
source [file dirname [info script]]/setrc.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
