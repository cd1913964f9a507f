# ==============================================================================
# stage_timing.tcl      worst setup slack of each pipeline stage at SS
# ==============================================================================

# Environment: PLATFORM_DIR, LAYOUT_DEF, LAYOUT_SPEF, SDC_FILE, PART_MACROS.
# Prints one line a stage.

set platform $::env(PLATFORM_DIR)
foreach lef [concat [glob $platform/lef/asap7_tech_*.lef] [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] \
                 [lmap macro $::env(PART_MACROS) {format %s/lef/%s.lef $platform $macro}]] {
    read_lef $lef
}
foreach group {AO OA SIMPLE INVBUF SEQ} {
    foreach flavour {RVT LVT SLVT} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
    }
}
foreach macro $::env(PART_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(LAYOUT_DEF)

# The parasitics come first, as sign-off reads them, because the constraints
# choose their budget reference register when they are read.
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Stages of the lookup pipeline and the column write
# ------------------------------------------------------------------------------

proc stage {name args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts [format "STAGE %-36s no path" $name]
        exit 1
    }
    set path [lindex $paths 0]
    puts [format "STAGE %-36s %8.1f ps  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The slice's names carry the instance path that the part gives the slice,
# which the next-hop macro shows.
set nexthop [get_cells -hierarchical *u_result.u_nexthop.u_ram]
if {[llength $nexthop] != 1} {
    puts "STAGE next-hop macro not found"
    exit 1
}
regsub {u_result\.u_nexthop\.u_ram$} [get_full_name $nexthop] {} prefix
set match [get_cells -quiet "${prefix}u_bank\[*\].u_match.u_field\[*\].u_match_ram.u_ram"]
if {![llength $match]} {
    puts "STAGE match macros not found under '$prefix'"
    exit 1
}

stage "key input to ingress"           -from [get_ports {key_valid key_addr* key_tag*}]
stage "ingress to bank address"        -from [get_cells ${prefix}u_ingress.*] -to [get_pins -hierarchical *row_address_q*/D]
stage "bank address to macros"         -to [get_pins -of_objects $match -filter "name =~ addr_in*"]
stage "macro read to hit register"     -from $match -to [get_pins -hierarchical *hit_vector*/D]
stage "write data into macros"         -to [get_pins -of_objects $match -filter "name =~ wd_in*"]
stage "bank encode"                    -from [get_pins -hierarchical *hit_vector*/CLK] -to [get_pins -hierarchical {*u_encode.*/D}]
stage "next-hop address"               -to [get_pins -of_objects $nexthop -filter "name =~ addr_in*"]
stage "next-hop read to result"        -from $nexthop -to [get_pins -hierarchical {*result_*/D}]
stage "result and key_ready outputs"   -to [get_ports {result_* key_ready}]
stage "free-entry search"              -from [get_pins -hierarchical *quarter*/CLK] -to [get_pins -hierarchical {*slice_index_q*/D}]

# ------------------------------------------------------------------------------
# Clock-gate enables at the clock entry
# ------------------------------------------------------------------------------

stage "bank branch enables"            -to [get_pins "${prefix}u_bank\[*\].u_match.u_branch_gate.u_cell/ENA"]
stage "north branch enable"            -to [get_pins ${prefix}u_north_branch_gate.u_cell/ENA]
stage "ingress gate enable"            -to [get_pins ${prefix}u_ingress.u_key_gate.u_cell/ENA]

# ------------------------------------------------------------------------------
# Miss pointer paths (release 1.2 function)
# ------------------------------------------------------------------------------

stage "into the result pointer"        -to [get_pins ${prefix}u_result.result_pointer*/D]
stage "into the command result pointer" -to [get_pins ${prefix}u_update.core_pointer*/D]
