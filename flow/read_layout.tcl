# ==============================================================================
# read_layout.tcl      technology, cell and macro views and a DEF
# ==============================================================================

set platform $::env(FLOW_PLATFORM)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(FLOW_DEF)
