# ==============================================================================
# read_layout.tcl      technology, cell and macro views and a DEF
# ==============================================================================

set platform $::env(FLOW_PLATFORM)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
foreach macro $::env(LPM_MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_DEF)
